# Partition clock tree
source layout/common/kit.tcl

open_stage 3_place {slow fast}
set block [ord::get_db_block]

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf cluster
# takes 8 sinks at most. The builder spends skew on timing unless it is
# bounded, and the partition's share of the 0.8 ns across both levels is
# kept small.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/quad/func.sdc
set_propagated_clock [all_clocks]

# Timing repair
# The SRAM inputs need about 1 ns of hold at the slow corner. Setup and
# hold keep 0.1 ns for the routes.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 3 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $build/reports/4_cts_hold.rpt

save_stage 4_cts
