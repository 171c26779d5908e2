# Routed level against the router's rules and the slack targets, in one
# mode and corner a session, with the misses that signoff/pending lists
source layout/common/kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_name [dict get $names $corner]

# Pending rows, as NAME:CHECK:ITEM with globs in NAME and ITEM
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(\S+:\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

set failures 0
proc judge {check item figure passed} {
    global level pending failures
    set key $level:$check:$item
    set listed 0
    foreach row $pending {
        lassign [split $row :] name row_check row_item
        if {[string match $name $level] && $row_check eq $check
                && ($row_item eq "" || [string match $row_item $item])} {
            set listed 1
        }
    }
    if {$passed} {
        puts "PASS     $key $figure"
    } elseif {$listed} {
        puts "PENDING  $key $figure"
    } else {
        puts "FAIL     $key $figure"
        incr failures
    }
}

read_kit_liberty $corner
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
kit_via_resistance

# Wiring, in the first session alone
if {$mode eq "func" && $corner eq "slow"} {
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    judge routing opens $unrouted [expr {$unrouted == 0}]
    detailed_route -check_only -output_drc $build/reports/${stage}_check_drc.rpt
    set markers [detailed_route_num_drvs]
    judge routing router_violations $markers [expr {$markers == 0}]
}

# Slack on extracted wires
extract_for_corners $corner
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
judge slack setup/$mode/$corner_name [format %.3f $setup] [expr {$setup >= 0}]
judge slack hold/$mode/$corner_name [format %.3f $hold] [expr {$hold >= 0}]

if {$failures} {
    exit 1
}
