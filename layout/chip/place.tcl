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
# buffers, and repair_design rebuilt them as chains too: the core reset
# passed 20 buffers and 3.9 ns on its way to the tracker, and missed
# recovery. Each net gets a tree of its own instead, cut in halves by
# place down to groups of eight loads (the kit's fanout limit), with a
# buffer at each group's centre. The timing repairs that follow leave
# these nets alone.
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_loads [lrange $sorted $half end] $size]]
}
proc build_reset_tree {net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
    }
    set buffers 0
    while {[llength $loads] > 8} {
        set next {}
        foreach group [split_loads $loads 8] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_tree$buffers"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_out]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr buffers
        }
        set loads $next
    }
    return $buffers
}

set chained [reset_tree_buffers]
puts "place: [llength $chained] buffers on the reset nets removed"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
foreach mux [$block getInsts] {
    if {![string match *.u_bypass [$mux getName]]} continue
    set net [[$mux findITerm X] getNet]
    puts "place: reset tree of [$net getName], [llength [$net getITerms]] pins, [build_reset_tree $net] buffers"
}
detailed_placement
estimate_parasitics -placement
repair_design -case_ports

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
