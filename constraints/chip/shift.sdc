# evcat_chip in scan shift

# Mode
# Every clock mux selects core_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The same values at the core side of their input pads, which pass the pin
# through unchanged, so that a netlist search that stops at the pad cells
# sees them too.
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 1 [get_pins u_pad_rst_n/p2c]

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/chip/boundary.sdc

# Tester pins
# The tester drives and strobes every pin 16 ns after the edge and loads
# every output with 10 pF. The lane and host clock pins reach only their
# test muxes, which pass core_clk here.
set_load 10.0 [all_outputs]
set tester_inputs [get_ports {scan_en scan_in[*] lane_clk[*] lane_data[*] lane_frame[*] host_clk rx_data[*] rx_frame}]
set_input_delay -clock core_clk 16.0 $tester_inputs
set_output_delay -clock core_clk 16.0 [all_outputs]
