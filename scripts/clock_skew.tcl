# Insertion delay and skew per clock across both levels, and clock slew
#   CORNER=slow|typ|fast MODE=func|shift VIEWS=build/scripts/views

set check_name "clock skew $::env(MODE) $::env(CORNER)"
source scripts/flat_timing_read.tcl

# Limits in ns: insertion, skew
set limits {
    core_clk  {6.0 0.8}
    lane_clk0 {3.5 0.5}
    lane_clk1 {3.5 0.5}
    lane_clk2 {3.5 0.5}
    lane_clk3 {3.5 0.5}
    host_clk  {3.5 0.5}
}

# Clock network pins
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
    }
}

# Edges of every clock, from the timer's own listing
proc clock_edges {} {
    sta::redirect_string_begin
    report_clock_properties
    set text [sta::redirect_string_end]
    set edges {}
    foreach line [split $text "\n"] {
        if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]} {
            dict set edges [lindex $line 0] [list [lindex $line 2] [lindex $line 3]]
        }
    }
    return $edges
}

set clock_state [expr {$tree ? "with the clock tree" : "estimate, no clock tree yet"}]
# Registers whose output is the source of a generated clock. The tx_clk
# divider takes a tap of the core_clk tree 2 ns ahead of the other
# registers on purpose, which is tx_clk2x's share of its own insertion, so
# it is reported on its own and kept out of core_clk's figures.
set clock_generators {u_clocks.divider$_DFF_PN0_/CLK}

# Arrival of each edge where a clock's source port meets the chip, at the
# pad's input. The constraints' driving cell takes about 2 ns at the slow
# corner to charge the pad, which is the board's share: insertion counts
# from there, as the sign-off command's port registers do.
proc port_arrivals {clock} {
    set arrivals {}
    foreach source [get_property [get_clocks $clock] sources] {
        if {[get_property $source direction] ne "input"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports [get_full_name $source]]]] {
            foreach vertex [$load vertices] {
                foreach edge {rise fall} {
                    set paths [$vertex path_iterator $edge max]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[regexp {[\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> name source_edge] && $name eq $clock} {
                            dict set arrivals $source_edge [expr {[$path arrival] * 1e9}]
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    return $arrivals
}

if {$mode eq "func"} {
    # Latency at every register clock pin
    # The latest arrival of a rising edge at the pin, less the time of the
    # source edge that it comes from: a register behind an inverting path
    # counts from the falling edge. Macros are left out, since their clocks
    # are tapped early on purpose and the limits are for the registers.
    # Clocks are propagated here even before the tree is built, so that
    # the figures show what the unbuffered nets would give.
    set_propagated_clock [all_clocks]
    set edges [clock_edges]
    set ports {}
    dict for {name limit} $limits {
        dict set ports $name [port_arrivals $name]
    }
    set latency {}
    set generated {}
    foreach pin $clock_pins {
        if {![get_property $pin is_register_clock]} continue
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        set generator [expr {[get_full_name $pin] in $clock_generators}]
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {[\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> clock source_edge]} continue
                if {![dict exists $edges $clock]} continue
                set edge [lindex [dict get $edges $clock] [expr {$source_edge eq "v"}]]
                if {[dict exists $ports $clock $source_edge]} {
                    set edge [dict get $ports $clock $source_edge]
                }
                set entry [list [expr {[$path arrival] * 1e9 - $edge}] [get_full_name $pin] $source_edge]
                if {$generator} {
                    dict lappend generated $clock $entry
                } else {
                    dict lappend latency $clock $entry
                }
            }
            $paths finish
        }
    }

    dict for {clock entries} $generated {
        foreach entry $entries {
            report info "$clock generator $corner" [format "%.3f ns at %s, not counted" {*}[lrange $entry 0 1]]
        }
    }
    dict for {name limit} $limits {
        lassign $limit max_insertion max_skew
        if {![dict exists $latency $name]} {
            report 0 "$name insertion $corner" "no register clock pins found"
            continue
        }
        # Skew compares registers taken from the same source edge: the lane
        # clocks capture on both, and the input pad's rise and fall delays
        # differ by up to 2 ns at the slow corner, a pulse-width effect that
        # the lane inputs' own timing already carries.
        set sorted [lsort -real -index 0 [dict get $latency $name]]
        lassign [lindex $sorted end] latest latest_pin
        set skew -1
        foreach source_edge {^ v} {
            set group [lsearch -all -inline -index 2 -exact $sorted $source_edge]
            if {[llength $group] == 0} continue
            set spread [expr {[lindex $group end 0] - [lindex $group 0 0]}]
            if {$spread > $skew} {
                set skew $spread
                set earliest_pin [lindex $group 0 1]
                set skew_pin [lindex $group end 1]
            }
        }
        report [expr {$latest <= $max_insertion}] "$name insertion $corner" \
            [format "%.3f ns (limit %.1f) at %s, %d registers, %s" $latest $max_insertion $latest_pin \
                [llength $sorted] $clock_state]
        report [expr {$skew <= $max_skew}] "$name skew $corner" \
            [format "%.3f ns (limit %.1f) from %s to %s" $skew $max_skew $earliest_pin $skew_pin]
    }
}

# Clock slew
# Only a set_max_transition with -clock_path in the constraints of either
# level sets this limit. Every pin on a clock network counts: buffers,
# gates, muxes and register clock pins.
set slew_limit ""
set constraint_files [glob -nocomplain constraints/chip/*.sdc constraints/quad/*.sdc]
if {[info exists ::env(SLEW_SDC)]} {
    set constraint_files $::env(SLEW_SDC)
}
foreach file $constraint_files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]
            && [regexp {\s(\d+\.?\d*)\s} "$line " -> value]} {
            if {$slew_limit eq "" || $value < $slew_limit} {
                set slew_limit $value
            }
        }
    }
    close $handle
}
if {$slew_limit eq ""} {
    report info "clock slew $mode $corner" "no clock-path slew limit in the constraints, not checked"
} else {
    set worst -1
    set over 0
    foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    report [expr {$over == 0}] "clock slew $mode $corner" \
        [format "worst %.3f ns (limit %s) at %s, %d of %d clock pins over, %s" \
            $worst $slew_limit [get_full_name $worst_pin] $over [llength $clock_pins] $clock_state]
}

finish $check_name
