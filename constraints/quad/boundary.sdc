# Derates and the partition's surroundings, shared by both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
# Top-level buffers drive every input, the clocks included, and each output
# reaches a few pins of the top across a channel. The timing views are
# written without the drivers, which would else count a buffer into every
# arc that the top times again with its own.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# Electrical limits
set_max_fanout 8 [current_design]
