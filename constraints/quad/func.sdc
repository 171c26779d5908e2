# evcat_quad in functional mode

# Mode
# Scan is off and every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
create_clock -name core_clk -period 6.4 [get_ports core_clk]
set_clock_uncertainty -setup 0.192 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane_clk
create_clock -name lane_clk -period 20.0 [get_ports lane_clk]
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]

source constraints/quad/boundary.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Sensor lane, both edges
# The chip's pins give 3.0 ns min and 7.0 ns max after each edge. The pads
# delay a falling edge more than a rising one, by up to 1.4 ns with slow
# board edges, so data and lane_clk reach the partition 1.57 to 8.48 ns
# apart at worst (slow corner, slow sender). We take 1.4 and 8.6 ns, pin
# to pin, so the delays count from lane_clk at its port and the timer adds
# the partition's own lane clock mux and tree at the capture side.
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lane_clk -min 1.4 $lane_inputs
set_input_delay -clock lane_clk -max 8.6 $lane_inputs
set_input_delay -clock lane_clk -min 1.4 -clock_fall -add_delay $lane_inputs
set_input_delay -clock lane_clk -max 8.6 -clock_fall -add_delay $lane_inputs

# Register port
set_input_delay {*}$core -min 0.0 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max 3.8 [get_ports {cfg_wr cfg_rd cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -min -0.2 [get_ports {stat_rdata[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {stat_rdata[*]}]

# Events
set_output_delay {*}$core -min -0.2 [get_ports {evt_*}]
set_output_delay {*}$core -max 3.8 [get_ports {evt_*}]

# Scan chain
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 3.8 [get_ports {scan_in[*]}]
# Every chain starts and ends in the core_clk domain (the lane clock's flops
# lie inside chain 0), so scan_in meets no other clock here.
set_output_delay {*}$core -min -0.2 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[*]}]
# A segment ends in a lockup latch that opens on the low phase, and scan_en
# is 0 here, so no register captures scan_out in this mode. Its hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$core -max 3.8 [get_ports rst_n]

# rst_n is asynchronous and reaches only the reset synchronizers, which
# release it in each domain. Its path is bounded to two core cycles: the
# input delay counts from the mean clock arrival, about 1.7 ns into the
# tree, while -ignore_clock_latency takes nothing off at the capture side,
# and the pin lies 2 mm from the lane's synchronizers.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between lane_clk and core_clk
# Gray pointers, counters and the lane reset pass through two-stage
# synchronizers. One core cycle bounds their skew, so a Gray word changes
# one bit at a time at the far side.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
