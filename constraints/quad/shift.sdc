# evcat_quad in scan shift

# Mode
# Every clock mux selects core_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/quad/boundary.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chain and enable
# The tester drives and strobes its pins 16 ns after the edge. A segment
# that follows another partition starts after that one's lockup latch,
# which opens at 20 ns.
set_input_delay {*}$core -min 16.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -max 24.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 15.0 [get_ports {scan_out[*]}]

# Sensor lane on core_clk
# The lane registers on the falling edge capture 20 ns after the launch.
# lane_clk reaches only its clock mux, which passes core_clk here.
set lane_inputs [get_ports {lane_clk lane_data[*] lane_frame}]
set_input_delay {*}$core -min 16.0 $lane_inputs
set_input_delay {*}$core -max 17.0 $lane_inputs

# Register port
set_input_delay {*}$core -min 0.0 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max 24.0 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -min -0.2 [get_ports {stat_rdata[*]}]
set_output_delay {*}$core -max 15.0 [get_ports {stat_rdata[*]}]

# Events
set_output_delay {*}$core -min -0.2 [get_ports {evt_*}]
set_output_delay {*}$core -max 15.0 [get_ports {evt_*}]
