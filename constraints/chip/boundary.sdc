# Derates and board loads, shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers
# The sign-off case is a slow sender at every input, clock pads included:
# sg13g2_buf_1 gives 1.5 to 2 ns edges at the pads at the slow corner,
# inside the pad's 3.5 ns transition limit. board_edge.sdc times the fast
# sender as the second case.
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]

# Electrical limits
set_max_fanout 8 [current_design]
