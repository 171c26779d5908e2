# Fast board edges, the second case for the flat analysis and the skew report
# Every input pad is driven by sg13g2_buf_4 in place of the sg13g2_buf_1
# that the boundary constraints name, which gives about 0.5 ns edges at the
# pads at the slow corner. The analysis runs on the routed layout of the
# sign-off case; nothing is built with these constraints.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
