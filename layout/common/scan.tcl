# Scan flop swap, shared by both levels

# Replaces every plain flop by its scan twin under the same name. SCE joins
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
proc stitch_scan_chains {heads tails end_latch} {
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
    set latches 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set segment [avoid_synchronizer_end [lrange $ordered $first $last]]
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

# A chain may not end on the first stage of a synchronizer, whose output
# settles only after the crossings check's window.
proc avoid_synchronizer_end {segment} {
    for {set i [expr {[llength $segment] - 1}]} {$i > 0} {incr i -1} {
        if {![string match *stage1* [[lindex $segment $i] getName]]} break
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
