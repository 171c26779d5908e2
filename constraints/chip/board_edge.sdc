# Slow board edges, a second case for the flat analysis and the skew report
# Every input pad is driven by sg13g2_buf_1 in place of the sg13g2_buf_4
# that the boundary constraints name, which gives 1.5 to 2 ns edges at the
# pads at the slow corner. The analysis runs on the routed layout of the
# first case; nothing is built with these constraints.
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
