# Floorplan, pin and scan targets of one placed level, read from its DEF
#   LEVEL=quad|chip DEF=build/LEVEL/3_place.def SETTINGS=layout/LEVEL

set level $::env(LEVEL)
set def_file $::env(DEF)
set settings_dir $::env(SETTINGS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set failures 0

proc report {ok item figure} {
    global failures
    if {$ok eq "na"} {
        set word N/A
    } elseif {$ok} {
        set word PASS
    } else {
        set word FAIL
        incr failures
    }
    puts [format "%-4s  %-34s %s" $word $item $figure]
}

proc finish {} {
    global failures level
    if {$failures} {
        puts "floorplan check $level: $failures failed"
        exit 1
    }
    puts "floorplan check $level: all passed"
    exit 0
}

proc um {value} {
    global units
    expr {$value / double($units)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc fmt {value} {
    format %.2f $value
}

# Inputs
set top [dict get {quad evcat_quad chip evcat_chip} $level]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "chip"} {
    lappend lefs $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef build/quad/views/evcat_quad.lef
}
foreach file [concat $lefs [list $def_file]] {
    if {![file readable $file] || [file size $file] == 0} {
        report 0 "input" "$file is missing or empty"
        finish
    }
}
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    report 0 "input" "$def_file: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    report 0 "input" "$def_file does not hold $top"
    finish
}
set units [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts "$def_file: die [fmt $die_width] x [fmt $die_height] um,\
    core ([fmt $core_left] [fmt $core_bottom]) ([fmt $core_right] [fmt $core_top])"

# Instances by kind
set macros {}
set partitions {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match RM_IHPSG13_* $name]} {
        lappend macros $inst
    } elseif {$name eq "evcat_quad"} {
        lappend partitions $inst
    } elseif {[string match sg13g2_IOPad* $name] || [string match sg13g2_Corner $name]
              || [string match bondpad* $name] || [string match sg13g2_Filler* $name]} {
        lappend pads $inst
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

proc inst_area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc inst_center {inst} {
    lassign [box_um [$inst getBBox]] left bottom right top
    list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

proc macros_of {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Rows and keep-outs
# A macro's keep-out is the clear band between it and the nearest row on
# each side that rows reach; rows cut around it, a halo or both count.
set rows {}
foreach row [$block getRows] {
    lappend rows [box_um [$row getBBox]]
}
set minimum_keepout 2.0

proc check_keepouts {} {
    global macros rows minimum_keepout
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] left bottom right top
        set clearance inf
        foreach row $rows {
            lassign $row row_left row_bottom row_right row_top
            set overlap_y [expr {$row_bottom < $top && $row_top > $bottom}]
            set overlap_x [expr {$row_left < $right && $row_right > $left}]
            if {$overlap_x && $overlap_y} {
                set gap [expr {-min($right - $row_left, $row_right - $left)}]
            } elseif {$overlap_y} {
                set gap [expr {max($row_left - $right, $left - $row_right)}]
            } elseif {$overlap_x} {
                set gap [expr {max($row_bottom - $top, $bottom - $row_top)}]
            } else {
                continue
            }
            set clearance [expr {min($clearance, $gap)}]
        }
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set halo_min [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
            set clearance [expr {max($clearance, $halo_min)}]
        }
        if {$clearance == inf} {
            report 1 "keep-out [$inst getName]" "no row beside it"
        } else {
            report [expr {$clearance >= $minimum_keepout}] "keep-out [$inst getName]" \
                "[fmt $clearance] um clear of rows (at least $minimum_keepout)"
        }
    }
}

# Routing layer settings
# The flow's own scripts set the signal layers; the highest layer named
# with set_routing_layers -signal, or as a top or maximum routing layer.
proc layer_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return -1
    }
    $layer getRoutingLevel
}

proc highest_setting {directory} {
    set highest {}
    foreach file [lsort [glob -nocomplain $directory/*.tcl]] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {-> low high} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+\{?(\w+)-(\w+)} $text] {
            lappend highest [list $high [file tail $file]]
        }
        foreach {-> high} [regexp -all -inline -- {-(?:top|max)_routing_layer\s+(\w+)} $text] {
            lappend highest [list $high [file tail $file]]
        }
    }
    return $highest
}

proc check_routing_settings {limit exact} {
    global settings_dir
    set found [highest_setting $settings_dir]
    if {![llength $found]} {
        report 0 "routing layers (settings)" "no signal layer setting in $settings_dir"
        return
    }
    foreach entry $found {
        lassign $entry layer file
        set ok [expr {[layer_level $layer] > 0 && [layer_level $layer] <= [layer_level $limit]}]
        if {$exact} {
            set ok [expr {$ok && $layer eq $limit}]
        }
        report $ok "routing layers ($file)" "signals up to $layer (limit $limit)"
    }
}

proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc check_supply_pins {layer} {
    global block
    set supplies 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        incr supplies
        set boxes [bterm_boxes $bterm]
        if {![llength $boxes]} {
            lappend wrong "[$bterm getName] (no shape)"
        }
        foreach box $boxes {
            set name [[$box getTechLayer] getName]
            if {$name ne $layer} {
                lappend wrong "[$bterm getName] on $name"
                break
            }
        }
    }
    report [expr {$supplies >= 2 && ![llength $wrong]}] "supply pins on $layer" \
        [expr {[llength $wrong] ? [join $wrong {, }] : "$supplies supply ports"}]
}

# Scan chains
# A chain runs from scan_in[i] through the SCD pin of each scan flop, and
# may pass buffers, inverters, lockup latches, pads and partitions (from a
# partition's scan_in[i] pin to its scan_out[i] pin) on the way to
# scan_out[i]. Other output ports are the flops' functional loads. Before the stitch every SCD takes its own flop's D, so no
# scan_in port has a load.
proc chain_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} { return flop }
    if {[regexp {^sg13g2_(buf|inv|dlygate|IOPad)} $name]} { return pass }
    if {[regexp {^sg13g2_dl[hl]} $name]} { return latch }
    if {$name eq "evcat_quad"} { return partition }
    return other
}

proc signal_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Every chain element reached from a net: the element, the pin and the
# nets it drives onward. Buffers and pads pass on.
proc chain_loads {net seen_name} {
    upvar $seen_name seen
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [chain_kind $inst] {
                flop {
                    if {$pin eq "SCD"} {
                        lappend loads [list flop [$inst getName] [signal_outputs $inst]]
                    }
                }
                latch {
                    if {$pin eq "D"} {
                        lappend loads [list latch [$inst getName] [signal_outputs $inst]]
                    }
                }
                pass {
                    lappend pending {*}[signal_outputs $inst]
                }
                partition {
                    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                        set out [$inst findITerm "scan_out\[$index\]"]
                        set onward [expr {$out ne "NULL" && [$out getNet] ne "NULL" ? [list [$out getNet]] : {}}]
                        lappend loads [list partition "[$inst getName]/$pin" $onward]
                    }
                }
            }
        }
    }
    return $loads
}

proc trace_chain {index} {
    global block
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list error "no scan_in\[$index\] port"]
    }
    array set seen {}
    set nets [list [$bterm getNet]]
    set flops 0
    set latches 0
    set path {}
    while 1 {
        set loads {}
        foreach net $nets {
            lappend loads {*}[chain_loads $net seen]
        }
        if {[llength $loads] == 0} {
            return [list open $flops $latches $path]
        }
        if {[llength $loads] > 1} {
            return [list error "scan_in\[$index\] forks after $flops flops"]
        }
        lassign [lindex $loads 0] kind name nets
        switch $kind {
            port {
                if {$name ne "scan_out\[$index\]"} {
                    return [list error "scan_in\[$index\] ends at $name"]
                }
                return [list done $flops $latches $path]
            }
            flop { incr flops }
            latch { incr latches }
            partition { lappend path [list $name $flops] }
        }
    }
}

proc scan_flop_count {} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {[chain_kind $inst] eq "flop"} {
            incr count
        }
    }
    return $count
}

# Whether any scan_in port drives a pin at all
proc scan_inputs_loaded {chain_count} {
    global block
    for {set index 0} {$index < $chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        if {[llength [[$bterm getNet] getITerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc check_chains {chain_count spread} {
    set lengths {}
    set unstitched 0
    set problems {}
    set partition_orders {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set result [trace_chain $index]
        switch [lindex $result 0] {
            error {
                lappend problems [lindex $result 1]
            }
            open {
                lassign $result -> flops latches
                if {$flops == 0 && $latches == 0} {
                    incr unstitched
                } else {
                    lappend problems "scan_in\[$index\] stops after $flops flops"
                }
            }
            done {
                lassign $result -> flops latches path
                lappend lengths $flops
                set order {}
                foreach step $path {
                    lappend order [lindex [split [lindex $step 0] /] 0]
                }
                lappend partition_orders $order
                puts "      chain $index: $flops flops, $latches latches[expr {[llength $order] ? ", through [join $order { }]" : ""}]"
            }
        }
    }
    if {$unstitched == $chain_count && ![scan_inputs_loaded $chain_count]} {
        report na "scan chains" "not stitched in this database (no scan_in port has a load)"
        return
    }
    if {$unstitched > 0} {
        lappend problems "$unstitched scan_in ports reach no chain element"
    }
    if {[llength $problems]} {
        report 0 "scan chains" [join $problems {; }]
        return
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    report [expr {[llength $lengths] == $chain_count && $longest - $shortest <= $spread}] \
        "scan chains" "$chain_count chains of $shortest to $longest flops (spread at most $spread)"
    set on_chains [tcl::mathop::+ {*}$lengths]
    set scan_flops [scan_flop_count]
    report [expr {$on_chains == $scan_flops}] "scan flops on chains" "$on_chains of $scan_flops"
    return $partition_orders
}

# Partition
proc check_quad {} {
    global block cells macros rows units
    global die_left die_bottom die_right die_top die_width die_height
    global core_left core_bottom core_right core_top

    # Strip outline
    set aspect [expr {$die_width / $die_height}]
    set deviation [expr {abs($aspect / 3.7 - 1.0)}]
    report [expr {$deviation <= 0.05}] "strip aspect ratio" \
        "1:[format %.3f $aspect] ([format %.1f [expr {$deviation * 100}]]% from 1:3.7, at most 5%)"

    # Utilization
    # The floorplan sizes the strip for 65% with the scan flops; placement
    # then adds repair buffers and upsizes cells, which may take it up to 72%.
    # Under 62% the strip is larger than the cells need.
    set cell_area 0.0
    foreach inst $cells {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    }
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    report [expr {$utilization >= 62.0 && $utilization <= 72.0}] "utilization" \
        "[format %.1f $utilization]% ([format %.0f $cell_area] um2 of cells in [format %.0f [expr {$core_area - $macro_area}]] um2; target 65, band 62 to 72)"

    # Lane FIFO
    set fifo [macros_of RM_IHPSG13_2P_256x16*]
    if {[llength $fifo] != 1} {
        report 0 "FIFO macro" "[llength $fifo] found, 1 expected"
    } else {
        set fifo [lindex $fifo 0]
        lassign [box_um [$fifo getBBox]] left bottom right top
        lassign [inst_center $fifo] -> center_y
        set middle [expr {($die_bottom + $die_top) / 2}]
        set offset [expr {$center_y - $middle}]
        set west_gap [expr {$left - $core_left}]
        report [expr {[$fifo getOrient] eq "R90"}] "FIFO orientation" "[$fifo getOrient] (R90 expected)"
        report [expr {abs($offset) <= 0.05 * $die_height && $west_gap <= 100.0}] "FIFO place" \
            "centre [fmt $offset] um from the middle of the west edge (at most [fmt [expr {0.05 * $die_height}]]), [fmt $west_gap] um from the core's west side (at most 100)"
    }

    # Surface banks
    set banks [macros_of RM_IHPSG13_1P_256x64*]
    if {[llength $banks] != 4} {
        report 0 "surface banks" "[llength $banks] found, 4 expected"
    }
    set north 0
    set south 0
    foreach bank $banks {
        lassign [box_um [$bank getBBox]] left bottom right top
        set orient [$bank getOrient]
        set north_gap [expr {$core_top - $top}]
        set south_gap [expr {$bottom - $core_bottom}]
        if {$orient eq "R0" && $north_gap <= 3.78 && $north_gap >= 0} {
            incr north
            report 1 "bank [$bank getName]" "R0, [fmt $north_gap] um below the north core edge"
        } elseif {$orient eq "MX" && $south_gap <= 3.78 && $south_gap >= 0} {
            incr south
            report 1 "bank [$bank getName]" "MX, [fmt $south_gap] um above the south core edge"
        } else {
            report 0 "bank [$bank getName]" \
                "$orient, [fmt $north_gap] um from the north and [fmt $south_gap] um from the south core edge (R0 north or MX south, within one row)"
        }
    }
    report [expr {$north == 2 && $south == 2}] "bank rows" "$north in R0 on the north edge, $south in MX on the south edge (2 and 2)"

    # Keep-outs
    check_keepouts

    # Pin sides
    set expected {}
    set wrong {}
    set unplaced {}
    set counts [dict create west 0 north 0 south 0 east 0]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        switch -glob $name {
            lane_* { set side west }
            scan_in* { set side north }
            scan_out* { set side south }
            default { set side east }
        }
        set boxes [bterm_boxes $bterm]
        if {![llength $boxes]} {
            lappend unplaced $name
            continue
        }
        lassign [box_um [lindex $boxes 0]] left bottom right top
        set found [pin_side $left $bottom $right $top]
        if {$found eq $side} {
            dict incr counts $side
        } else {
            lappend wrong "$name on $found"
        }
    }
    report [expr {![llength $wrong] && ![llength $unplaced]}] "pin sides" \
        "lane_* west [dict get $counts west], scan_in* north [dict get $counts north],\
         scan_out* south [dict get $counts south], others east [dict get $counts east][expr {[llength $wrong] ? "; wrong: [join $wrong {, }]" : ""}][expr {[llength $unplaced] ? "; unplaced: [join $unplaced {, }]" : ""}]"

    # Routing layers
    check_routing_settings Metal5 0
    set high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach box [bterm_boxes $bterm] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_level Metal5]} {
                lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    report [expr {![llength $high]}] "signal pins up to Metal5" \
        [expr {[llength $high] ? [join $high {, }] : "all signal pins on Metal5 or below"}]
    check_supply_pins TopMetal1

    # Scan
    check_chains 10 5
}

# The edge that a pin's shape touches
proc pin_side {left bottom right top} {
    global die_left die_bottom die_right die_top
    set distances [list \
        west [expr {$left - $die_left}] east [expr {$die_right - $right}] \
        south [expr {$bottom - $die_bottom}] north [expr {$die_top - $top}]]
    set side {}
    set nearest inf
    foreach {name distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set side $name
        }
    }
    return $side
}

# Chip
proc check_chip {} {
    global block cells macros pads partitions units
    global die_left die_bottom die_right die_top die_width die_height
    global core_left core_bottom core_right core_top

    # Partition stack
    set stack {}
    foreach index {0 1 2 3} {
        set inst [$block findInst u_quad$index]
        if {$inst eq "NULL"} {
            report 0 "partition u_quad$index" "not found"
            continue
        }
        lappend stack $inst
        lassign [box_um [$inst getBBox]] left bottom right top
        report [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top}] \
            "partition u_quad$index" "([fmt $left] [fmt $bottom]) ([fmt $right] [fmt $top]), [$inst getOrient]"
    }
    if {[llength $stack] != 4 || [llength $partitions] != 4} {
        report 0 "partitions" "[llength $partitions] evcat_quad instances, 4 expected"
        return
    }
    set lefts {}
    set rights {}
    set channels {}
    set order_ok 1
    set previous_bottom $core_top
    foreach inst $stack {
        lassign [box_um [$inst getBBox]] left bottom right top
        lappend lefts $left
        lappend rights $right
        lappend channels [expr {$previous_bottom - $top}]
        if {$top > $previous_bottom} {
            set order_ok 0
        }
        set previous_bottom $bottom
    }
    lappend channels [expr {$previous_bottom - $core_bottom}]
    report $order_ok "stack order" "u_quad0 to u_quad3 from north to south"
    set tolerance [um 1]
    set misalignment [expr {[tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts]}]
    report [expr {$misalignment <= 0.5}] "west alignment" "west edges within [fmt $misalignment] um (at most 0.5)"
    set names {north u_quad0/u_quad1 u_quad1/u_quad2 u_quad2/u_quad3 south}
    foreach channel $channels name $names {
        report [expr {$channel >= 0 && $channel <= 30.0 + $tolerance}] "channel $name" "[fmt $channel] um (at most 30)"
    }

    # Top region
    # The region runs over the full core height east of the stack and the
    # 30 um channel beside it. Its utilization counts the top's cells in it
    # over its area less the SRAMs.
    set stack_east [tcl::mathfunc::max {*}$rights]
    set region_west [expr {$stack_east + 30.0}]
    set region_area [expr {($core_right - $region_west) * ($core_top - $core_bottom)}]
    set cell_area 0.0
    set outside_area 0.0
    set outside 0
    foreach inst $cells {
        lassign [inst_center $inst] x y
        if {$x >= $region_west} {
            set cell_area [expr {$cell_area + [inst_area $inst]}]
        } else {
            set outside_area [expr {$outside_area + [inst_area $inst]}]
            incr outside
        }
    }
    set outside_share [expr {100.0 * $outside_area / max($cell_area + $outside_area, 1.0)}]
    set macro_area 0.0
    set srams [concat [macros_of RM_IHPSG13_1P_64x64*] [macros_of RM_IHPSG13_2P_256x32*]]
    foreach inst $srams {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    }
    # Pad buffers and scan cells in the channels are expected, so only the
    # share of the top's cell area outside the region is held.
    report [expr {$region_area > 0 && $outside_share <= 10.0}] "top region" \
        "x [fmt $region_west] to [fmt $core_right] um, full core height; $outside of [llength $cells] top cells, [format %.1f $outside_share]% of their area, outside it (at most 10%)"
    if {$region_area > $macro_area} {
        set utilization [expr {100.0 * $cell_area / ($region_area - $macro_area)}]
        report [expr {$utilization >= 61.0 && $utilization <= 71.0}] "top region utilization" \
            "[format %.1f $utilization]% (target 64, band 61 to 71)"
    } else {
        report 0 "top region utilization" "no room east of the partitions"
    }

    # Top SRAMs
    if {[llength $srams] != 2} {
        report 0 "top SRAMs" "[llength $srams] found, 2 expected"
    } else {
        lassign $srams first second
        lassign [box_um [$first getBBox]] left_1 bottom_1 right_1 top_1
        lassign [box_um [$second getBBox]] left_2 bottom_2 right_2 top_2
        set rotated 1
        foreach inst $srams {
            if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
                set rotated 0
            }
        }
        set side_by_side [expr {($right_1 <= $left_2 || $right_2 <= $left_1) && $bottom_1 < $top_2 && $bottom_2 < $top_1}]
        set north_gap [expr {$core_top - max($top_1, $top_2)}]
        set east [expr {min($left_1, $left_2) >= $stack_east}]
        report [expr {$rotated && $side_by_side && $east && $north_gap <= 30.0}] "top SRAMs" \
            "[$first getOrient] and [$second getOrient], [expr {$side_by_side ? "side by side" : "not side by side"}],\
             [expr {$east ? "east of the stack" : "not east of the stack"}], [fmt $north_gap] um below the north core edge (at most 30)"
    }

    # Pads
    # Each port's pad is the pad cell on its net. Lane pads must sit within
    # the height of their own partition, channels included.
    set wrong {}
    set checked 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        switch -regexp -matchvar match $name {
            {^core_clk$|^rst_n$|^test_mode$|^scan_en$|^scan_in} { set side north }
            {^scan_out} { set side south }
            {^tx_|^rx_|^host_clk$} { set side east }
            {^lane_(clk|frame)\[(\d)\]$} { set side west }
            {^lane_data\[(\d+)\]$} { set side west }
            default { set side any }
        }
        set pad [port_pad $bterm]
        if {$pad eq "NULL"} {
            lappend wrong "$name has no pad"
            continue
        }
        incr checked
        lassign [box_um [$pad getBBox]] left bottom right top
        set found [pin_side $left $bottom $right $top]
        if {$side ne "any" && $found ne $side} {
            lappend wrong "$name on $found"
            continue
        }
        if {$side eq "west"} {
            if {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
                set lane [expr {$bit / 4}]
            } else {
                regexp {\[(\d)\]$} $name -> lane
            }
            lassign [box_um [[lindex $stack $lane] getBBox]] -> quad_bottom -> quad_top
            lassign [inst_center $pad] -> center_y
            if {$center_y < $quad_bottom - 30.0 || $center_y > $quad_top + 30.0} {
                lappend wrong "$name beside [fmt $center_y] um, u_quad$lane spans [fmt $quad_bottom] to [fmt $quad_top]"
            }
        }
    }
    report [expr {![llength $wrong] && $checked > 0}] "pad sides" \
        "$checked signal pads[expr {[llength $wrong] ? "; [join $wrong {, }]" : " on their sides, lane pads beside their partitions"}]"

    # Routing layers
    check_routing_settings TopMetal1 1

    # Scan
    set orders [check_chains 10 5]
    foreach order $orders {
        if {$order ne {u_quad0 u_quad1 u_quad2 u_quad3}} {
            report 0 "scan chain order" "through $order, u_quad0 to u_quad3 expected"
            return
        }
    }
    if {[llength $orders]} {
        report 1 "scan chain order" "every chain passes u_quad0 to u_quad3, then the top segment"
    }
}

proc port_pad {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

check_$level
finish
