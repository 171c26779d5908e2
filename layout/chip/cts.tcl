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

# SRAM taps
# A top SRAM gives its read data 5.6 ns after its clock at the slow corner,
# so its read path has well under a nanosecond for the wire, the setup and
# any skew, while its address and data inputs have about 5 ns to spare and
# an earlier clock only eases their hold. The tree had hung the record
# queue's SRAM 0.6 ns after the registers that take its data. Each top
# SRAM's port clocks (not its BIST clocks, which are tied off) move to the
# core_clk tree net nearest to 0.5 ns ahead of the earliest register that
# takes its read data, and a leaf buffer left without loads goes.
estimate_parasitics -placement
set srams [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach sram $srams {
    set clock_pins [lmap iterm [$sram getITerms] {
        expr {[[$iterm getMTerm] getName] in {A_CLK B_CLK} ? $iterm : [continue]}
    }]
    set capture {}
    foreach iterm $clock_pins {
        foreach path [find_timing_paths -from [get_pins [$sram getName]/[[$iterm getMTerm] getName]] \
                -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            lappend capture [expr {[$path target_clk_delay] * 1e9}]
        }
    }
    if {![llength $capture]} {
        puts "[$sram getName]: no register takes its read data, left on its tap"
        continue
    }
    set target [expr {[tcl::mathfunc::min {*}$capture] - 0.5}]
    lassign [[lindex $clock_pins 0] getAvgXY] - pin_x pin_y
    set best {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$output getNet]
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
        if {[llength [$net getITerms]] + [llength $clock_pins] > 8} continue
        lassign [$inst getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > 400000} continue
        set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $net $pin]
        }
    }
    if {$best eq ""} {
        puts "[$sram getName]: no core_clk tree net within 400 um, left on its tap"
        continue
    }
    lassign $best - tap tap_pin
    set old [[lindex $clock_pins 0] getNet]
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $tap
    }
    puts [format "%s: clock moved to %s, %.3f ns against its earliest read register at %.3f ns" \
        [$sram getName] [$tap getName] [get_property $tap_pin arrival_max_rise] [expr {$target + 0.5}]]
    set sinks [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $sinks]} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                puts "[$driver getName]: left without loads, removed"
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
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
