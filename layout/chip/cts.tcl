# Chip clock trees
source layout/common/kit.tcl

open_stage 3_place {slow fast}
set block [ord::get_db_block]

# Clock trees
# The partitions' clock pins count with the insertion delay that their
# views give, so the top's registers and SRAMs are balanced against the
# partitions' registers. The kit's fanout limit of 8 binds the leaves.
set_cts_config -sink_clustering_size 8

# Each lane clock reaches only its partition's pin, beside its pad, and
# has its tree inside the partition. A top tree would add its delay to the
# clock alone, while the lane's data come straight from their pads, so the
# lane clock nets stay a plain wire like their data.
set lane_clock_nets {}
foreach lane {0 1 2 3} {
    lappend lane_clock_nets [[[$block findInst u_pad_lane_clk_$lane] findITerm p2c] getNet]
}
set_cts_config -skip_nets [lmap net $lane_clock_nets {$net getName}]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/chip/func.sdc
set_propagated_clock [all_clocks]

# Divider tap
# The host output registers sit behind the divider, its test mux and a
# clock gate, about 1.9 ns that the tree doesn't balance against core_clk,
# so every path between core_clk and tx_clk2x lost that much. The divider
# moves to an earlier net of the core_clk tree, by as much as the mean
# tx_clk2x register comes after the mean core_clk register.
estimate_parasitics -placement
set divider [$block findInst [register_instance u_clocks.divider]]
set divider_clock [get_pins [register_instance u_clocks.divider]/CLK]
set late [expr {[mean_register_arrival tx_clk2x] - [mean_register_arrival core_clk]}]
set target [expr {[get_property $divider_clock arrival_max_rise] - $late}]
lassign [$divider getLocation] divider_x divider_y
set best {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$output getNet]
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {[get_name [get_property $pin clocks]] ne "core_clk" || [llength [$net getITerms]] > 8} continue
    lassign [$inst getLocation] x y
    if {abs($x - $divider_x) + abs($y - $divider_y) > 400000} continue
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net]
    }
}
if {$best ne ""} {
    set tap [lindex $best 1]
    [$divider findITerm CLK] disconnect
    [$divider findITerm CLK] connect $tap
    puts [format "divider: tx_clk2x came %.3f ns late, moved to %s" $late [$tap getName]]
}

# Timing repair
estimate_parasitics -placement
set held [reset_tree_nets]
foreach net $held {
    $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
foreach net $held {
    $net setDoNotTouch 0
}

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
