# Scan flop swap, shared by both levels

# Replaces every plain flop by its scan twin under the same name and in the
# same placement group (a fence of the floorplan). SCE joins
# the scan enable net, and SCD takes the flop's own D until the chains are
# stitched by location after global placement, so the netlist stays
# equivalent meanwhile.
# Flops on the falling edge stay plain. In a chain they would lose a bit or
# race a lockup latch, and in shift they would take scan_en half a cycle
# after the tester drives it. So do the flops named in plain_flops.
proc swap_scan_flops {enable {plain_flops {}}} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set falling 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain] || [$inst getName] in $plain_flops} continue
        if {[on_falling_edge $inst]} {
            incr falling
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name.scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set data [[$inst findITerm D] getNet]
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        [$scan findITerm SCE] connect $enable
        [$scan findITerm SCD] connect $data
        incr swapped
    }
    puts "scan flops: $swapped, left on the falling edge: $falling"
    return $swapped
}

# A flop whose clock pin is driven by an inverter
proc on_falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan chain stitching, after a first global placement

# Splits the scan flops into one segment per chain head, each within one
# flop of the others. Flops are grouped by the net at their clock pin and
# taken in serpentine order through 40 um columns, west to east, so that
# chain wires stay short. A lockup latch marks each change of clock net,
# and with end_latch another one ends the segment. heads are the nets that
# start the chains and tails the input pins or ports that their ends drive.
# Flops whose clock net is driven by an instance that matches one of
# inner_drivers go together into the middle of the first chain, so that no
# chain starts or ends in their domain: the level's scan ports are then all
# timed against the clock of the heads. With end_drivers, each chain ends
# on the flop clocked from one of them that lies nearest its tail, so that
# the scan_out ports are all timed against that clock.
# With pair_stages, each synchronizer's first stage goes right before its
# second, so that a first stage never feeds a lockup latch.
proc stitch_scan_chains {heads tails end_latch {inner_drivers {}} {end_drivers {}} {pair_stages 0}} {
    global scan_twins
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_twins]

    set groups {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set clock [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        set column [expr {$x / 40000}]
        set rank [expr {$column % 2 ? -$y : $y}]
        dict lappend groups $clock [list $column $rank [$inst getName] $inst]
    }

    set ordered {}
    set weights {}
    dict for {clock flops} $groups {
        set total 0
        foreach flop $flops {
            incr total [lindex $flop 0]
        }
        lappend weights [list [expr {double($total) / [llength $flops]}] $clock]
    }
    foreach entry [lsort -real -index 0 $weights] {
        set clock [lindex $entry 1]
        set flops [lsort -integer -index 1 [lsort -index 2 [dict get $groups $clock]]]
        foreach flop [lsort -integer -index 0 $flops] {
            lappend ordered [lindex $flop 3]
        }
    }

    set count [llength $heads]
    set total [llength $ordered]
    if {[llength $inner_drivers] > 0} {
        set ordered [move_inner_flops $ordered $inner_drivers [expr {$total / $count}]]
    }
    if {$pair_stages} {
        set ordered [pair_synchronizer_stages $ordered]
    }
    set segments [split_segments $ordered $count $end_drivers $pair_stages]
    set latches 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set segment [avoid_synchronizer_end [lindex $segments $chain] $pair_stages]
        if {[llength $end_drivers] > 0} {
            set segment [end_near_tail $segment $end_drivers [lindex $tails $chain]]
        }
        set previous [lindex $heads $chain]
        set previous_clock ""
        foreach flop $segment {
            set clock [[$flop findITerm CLK] getNet]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set previous [lockup_latch $previous $previous_clock $flop]
                incr latches
            }
            set scd [$flop findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [output_net [$flop findITerm Q]]
            set previous_clock $clock
        }
        set tail [lindex $tails $chain]
        if {$end_latch} {
            # The end latch stands by the tail, so that the long wire lies
            # ahead of it, where half a cycle more is left.
            set near [lindex $segment end]
            if {[string match *dbITerm* $tail]} {
                set near [$tail getInst]
            }
            set previous [lockup_latch $previous $previous_clock $near]
            incr latches
        }
        drive_tail $tail $previous
        puts "scan chain $chain: [llength $segment] flops"
    }
    puts "scan chains: $count, flops: $total, lockup latches: $latches"
}

# Moves each first stage of a synchronizer (a flop named stage1) to just
# before its second stage (the same name with stage2), where there is one.
proc pair_synchronizer_stages {ordered} {
    set second {}
    foreach flop $ordered {
        set name [$flop getName]
        if {[string first stage2 $name] >= 0} {
            dict set second $name $flop
        }
    }
    set first {}
    set rest {}
    foreach flop $ordered {
        set partner [string map {stage1 stage2} [$flop getName]]
        if {[string first stage1 [$flop getName]] >= 0 && [dict exists $second $partner]} {
            dict set first $partner $flop
        } else {
            lappend rest $flop
        }
    }
    set paired {}
    foreach flop $rest {
        if {[dict exists $first [$flop getName]]} {
            lappend paired [dict get $first [$flop getName]]
        }
        lappend paired $flop
    }
    puts "scan: [dict size $first] synchronizer first stages placed before their second stages"
    return $paired
}

# Cuts the ordered flops into count segments of equal length. With
# end_drivers, the flops clocked from them and the others are cut
# separately, and each segment takes its share of the others followed by
# its share of the former, so that every segment holds flops to end on.
proc split_segments {ordered count end_drivers {pair_stages 0}} {
    set groups [list $ordered]
    if {[llength $end_drivers] > 0} {
        set others {}
        set ends {}
        foreach flop $ordered {
            if {[clocked_from $flop $end_drivers]} {
                lappend ends $flop
            } else {
                lappend others $flop
            }
        }
        if {[llength $ends] < $count} {
            error "scan: [llength $ends] flops clocked from $end_drivers for $count chains"
        }
        set groups [list $others $ends]
    }
    # With pair_stages, a cut right after a synchronizer's first stage moves
    # on by one flop, so that a share never ends on it and the stage keeps
    # its second stage as its only load.
    set cuts {}
    foreach group $groups {
        set size [llength $group]
        set bounds [list 0]
        for {set chain 1} {$chain < $count} {incr chain} {
            set cut [expr {max($chain * $size / $count, [lindex $bounds end])}]
            while {$pair_stages && $cut < $size && $cut > 0 && [first_stage [lindex $group [expr {$cut - 1}]]]} {
                incr cut
            }
            lappend bounds $cut
        }
        lappend bounds $size
        lappend cuts $bounds
    }
    set segments {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set segment {}
        foreach group $groups bounds $cuts {
            set first [lindex $bounds $chain]
            set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
            set segment [concat $segment [lrange $group $first $last]]
        }
        lappend segments $segment
    }
    return $segments
}

# Whether a flop is a synchronizer's first stage: named stage1, with its
# output going to its stage2 alone (whose scan input may still hang on it)
proc first_stage {flop} {
    if {[string first stage1 [$flop getName]] < 0} {
        return 0
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [lsort -unique [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]]
    return [expr {[llength $loads] == 1 && [string first stage2 [lindex $loads 0]] >= 0}]
}

# Moves the flops clocked from one of inner_drivers to the middle of the
# first chain of length chain_length. Fails if they do not fit inside it.
proc move_inner_flops {ordered inner_drivers chain_length} {
    set inner {}
    set outer {}
    foreach flop $ordered {
        if {[clocked_from $flop $inner_drivers]} {
            lappend inner $flop
        } else {
            lappend outer $flop
        }
    }
    if {[llength $inner] == 0} {
        error "scan: no flop is clocked from $inner_drivers"
    }
    if {[llength $inner] > $chain_length - 2} {
        error "scan: [llength $inner] flops clocked from $inner_drivers do not fit inside a chain of $chain_length"
    }
    set at [expr {($chain_length - [llength $inner]) / 2}]
    puts "scan: [llength $inner] flops clocked from $inner_drivers placed at $at to [expr {$at + [llength $inner] - 1}] of chain 0"
    return [concat [lrange $outer 0 [expr {$at - 1}]] $inner [lrange $outer $at end]]
}

# Whether the clock net of a flop is driven by an instance that matches one
# of the patterns
proc clocked_from {flop patterns} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        foreach pattern $patterns {
            if {[string match $pattern $driver]} {
                return 1
            }
        }
    }
    return 0
}

# Moves to the end of a segment its flop clocked from one of end_drivers
# that lies nearest the tail, leaving out first stages of synchronizers.
# Fails if the segment has none.
proc end_near_tail {segment end_drivers tail} {
    if {[string match *dbITerm* $tail]} {
        lassign [[$tail getInst] getLocation] tail_x tail_y
    } else {
        lassign [lindex [[lindex [$tail getBPins] 0] getBoxes] 0] box
        set tail_x [$box xMin]
        set tail_y [$box yMin]
    }
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $segment]} {incr i} {
        set flop [lindex $segment $i]
        if {[string match *stage1* [$flop getName]] || ![clocked_from $flop $end_drivers]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "scan: a segment has no flop clocked from $end_drivers to end on"
    }
    set kept [lindex $segment $best]
    return [concat [lreplace $segment $best $best] [list $kept]]
}

# A chain may not end on the first stage of a synchronizer, whose output
# settles only after the crossings check's window. With pair_stages, only
# a true first stage counts, since the chip's tracker has registers named
# stage1 too: a run of them at a segment's end once pulled a second stage
# away from its first.
proc avoid_synchronizer_end {segment {pair_stages 0}} {
    for {set i [expr {[llength $segment] - 1}]} {$i > 0} {incr i -1} {
        set flop [lindex $segment $i]
        if {$pair_stages ? ![first_stage $flop] : ![string match *stage1* [$flop getName]]} break
    }
    if {$i == [llength $segment] - 1} {
        return $segment
    }
    set kept [lindex $segment $i]
    return [concat [lreplace $segment $i $i] [list $kept]]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_q]
        $iterm connect $net
    }
    return $net
}

# A latch open while the clock is low, beside the given cell
set lockup_count 0

proc lockup_latch {data clock neighbour} {
    global lockup_count
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name scan_lockup_$lockup_count
    incr lockup_count
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    set out [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm Q] connect $out
    lassign [$neighbour getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $out
}

# Drives a chain's tail, an input pin or an output port, from the chain's
# end. A tie cell that fed it goes once nothing else reads it.
proc drive_tail {tail net} {
    set old [$tail getNet]
    $tail disconnect
    $tail connect $net
    if {$old eq "NULL" || [llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
        return
    }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $old
}
