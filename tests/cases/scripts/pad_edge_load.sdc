# Self-test of the clock script: 2 pF on the board side of one lane clock pad
set_load 2.0 [get_nets {lane_clk[2]}]
