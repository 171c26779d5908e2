# Chip placement
source layout/common/kit.tcl
source layout/common/scan.tcl

open_stage 2_3_pdn
set block [ord::get_db_block]

# The pads buffer every port, so no port buffers are added here.

# Global placement
global_placement -timing_driven -routability_driven -density 0.70

# Scan chains
# Each top segment starts at the scan_out pin of u_quad3 and ends in a
# rising-edge flop whose output drives its scan_out pad: the core_clk flop
# of the segment nearest that pad, so that every scan_out port is timed
# against core_clk in both modes. Each synchronizer's first stage comes
# right before its second, since the crossings check fails a first stage
# that feeds a lockup latch.
set heads {}
set tails {}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend heads [[[$block findInst u_quad3] findITerm scan_out\[$chain\]] getNet]
    lappend tails [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
}
stitch_scan_chains $heads $tails 0 {} {u_pad_core_clk} 1

# Electrical repair
# -case_ports builds trees for scan_en and test_mode behind their pads.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair before the clock tree
repair_timing -setup -setup_margin 0.05

# Reset trees
# The repairs leave the reset nets behind the synchronizers as chains of
# buffers, which missed recovery by up to 0.08 ns; they are rebuilt as trees.
set chained [reset_tree_buffers]
puts "place: [llength $chained] buffers on the reset nets rebuilt"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design -case_ports
}

detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 3 > $build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/3_place_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $build/reports/3_place_setup_ends.rpt

save_stage 3_place
