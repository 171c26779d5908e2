# Derates and board loads, shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Electrical limits
set_max_fanout 8 [current_design]
