# Clock and port skew measurements on the flat chip, shared by three checks
# The caller sources flat_timing_read.tcl first and defines note.

# Limits in ns
set lane_spread_limit 1.0
set host_spread_limit 1.0
set clock_limits {
    core_clk  {6.0 0.8}
    lane_clk0 {3.5 0.5}
    lane_clk1 {3.5 0.5}
    lane_clk2 {3.5 0.5}
    lane_clk3 {3.5 0.5}
    host_clk  {3.5 0.5}
}

# Registers whose output is the source of a generated clock. The tx_clk
# divider takes a tap of the core_clk tree 2 ns ahead of the other
# registers on purpose, which is tx_clk2x's share of its own insertion, so
# it is reported on its own and kept out of core_clk's figures.
set clock_generators {u_clocks.divider$_DFF_PN0_/CLK}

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

proc clock_network_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Arrival of each edge where a clock's source port meets the chip, at the
# pad's input. The constraints' driving cell charging the pad is the
# board's share, so insertion counts from there, as the sign-off command's
# port registers do.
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

# Latency at every register clock pin
# The latest arrival of a rising edge at the pin, less the time of the
# source edge that it comes from: a register behind an inverting path
# counts from the falling edge. Macros are left out, since their clocks
# are tapped early on purpose and the limits are for the registers.
# Clocks are propagated here even before the tree is built, so that
# the figures show what the unbuffered nets would give.
proc clock_insertion {corner clock_pins clock_state} {
    global clock_limits clock_generators
    set_propagated_clock [all_clocks]
    set edges [clock_edges]
    set ports {}
    dict for {name limit} $clock_limits {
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
    dict for {name limit} $clock_limits {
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

# Duty cycle at the registers
# The input pads pass a rising edge faster than a falling one, and the gap
# grows with the board's edge, so every clock reaches its registers with a
# shorter low phase than at the pin. For each rising-edge register we take
# the high phase from the latest rise to the earliest fall and the low
# phase from the latest fall to the earliest next rise, as the pulse-width
# check does, and report the range over the registers.
proc clock_duty {corner clock_pins} {
    global clock_limits
    set edges [clock_edges]
    set phases {}
    foreach pin $clock_pins {
        if {![get_property $pin is_register_clock]} continue
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        set arrivals {}
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                foreach delay {min max} {
                    set paths [$vertex path_iterator $transition $delay]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[regexp {[\^v](?:min|max) (\S+) ([\^v]) \(clock} [$path tag] -> clock source_edge]
                            && $source_edge eq [expr {$transition eq "rise" ? "^" : "v"}]} {
                            dict set arrivals $clock $transition $delay [expr {[$path arrival] * 1e9}]
                        }
                    }
                    $paths finish
                }
            }
        }
        dict for {clock times} $arrivals {
            if {![dict exists $clock_limits $clock] || ![dict exists $edges $clock]} continue
            if {[catch {
                set rise_late [dict get $times rise max]
                set rise_early [dict get $times rise min]
                set fall_late [dict get $times fall max]
                set fall_early [dict get $times fall min]
            }]} continue
            set period [get_property [get_clocks $clock] period]
            set high [expr {$fall_early - $rise_late}]
            set low [expr {$period - ($fall_late - $rise_early)}]
            dict lappend phases $clock [list $high $low]
        }
    }
    dict for {name limit} $clock_limits {
        if {![dict exists $phases $name]} {
            report 0 "$name duty $corner" "no register with both edges' arrivals"
            continue
        }
        set period [get_property [get_clocks $name] period]
        set highs [lmap entry [dict get $phases $name] { lindex $entry 0 }]
        set lows [lmap entry [dict get $phases $name] { lindex $entry 1 }]
        set high_min [tcl::mathfunc::min {*}$highs]
        set high_max [tcl::mathfunc::max {*}$highs]
        set low_min [tcl::mathfunc::min {*}$lows]
        set low_max [tcl::mathfunc::max {*}$lows]
        report info "$name duty $corner" \
            [format "high %.3f to %.3f ns, low %.3f to %.3f ns of %.1f ns (%.0f%% to %.0f%% high), %d registers" \
                $high_min $high_max $low_min $low_max $period [expr {100 * $high_min / $period}] \
                [expr {100 * (1 - $low_min / $period)}] [llength $highs]]
    }
}

# Sensor lanes
# For every path from an input pin to a capture register we take the data
# delay from the pin to the register's D and subtract the clock's delay from
# its pin to the register's clock pin. Registers on the rising and on the
# falling lane_clk edge have different clock paths, and the pads rise and
# fall at different speeds, so each clock edge and data transition is
# compared among the five inputs on its own.
proc lane_values {port delay} {
    set values {}
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay \
        -group_path_count 16 -endpoint_path_count 4]
    foreach end $ends {
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set clock [expr {[$end target_clk_delay] * 1e9}]
        set period [get_property [get_property $end endpoint_clock] period]
        set edge [expr {fmod([$end target_clk_time] * 1e9, $period) < $period / 4.0 ? "rise" : "fall"}]
        set transition [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set value [list $edge $transition [format %.3f [expr {$data - $clock}]] [format %.3f $data] \
            [format %.3f $clock] [get_full_name [get_property $end endpoint]]]
        if {$value ni $values} {
            lappend values $value
        }
    }
    return $values
}

proc lane_spread {corner} {
    global lane_spread_limit
    note [format "%-14s %-5s %-5s %-4s %9s %9s %9s  %s" input edge data path data clock "data-clk" register]
    for {set lane 0} {$lane < 4} {incr lane} {
        set inputs [list "lane_data\[[expr {4 * $lane}]\]" "lane_data\[[expr {4 * $lane + 1}]\]" \
            "lane_data\[[expr {4 * $lane + 2}]\]" "lane_data\[[expr {4 * $lane + 3}]\]" "lane_frame\[$lane\]"]
        set worst_spread -1
        set worst_text ""
        foreach delay {max min} {
            set range {}
            foreach input $inputs {
                set values [lane_values $input $delay]
                if {![llength $values]} {
                    report 0 "lane $lane $corner" "no path from $input to a register"
                    continue
                }
                foreach value $values {
                    lassign $value edge transition difference data clock register
                    note [format "%-14s %-5s %-5s %-4s %9.3f %9.3f %9.3f  %s" $input $edge $transition $delay \
                        $data $clock $difference $register]
                    set key "$edge edge, data $transition"
                    if {![dict exists $range $key]} {
                        dict set range $key [list $difference $input $difference $input]
                    }
                    lassign [dict get $range $key] low low_input high high_input
                    if {$difference < $low} {
                        set low $difference
                        set low_input $input
                    }
                    if {$difference > $high} {
                        set high $difference
                        set high_input $input
                    }
                    dict set range $key [list $low $low_input $high $high_input]
                }
            }
            dict for {edge span} $range {
                lassign $span low low_input high high_input
                set spread [expr {$high - $low}]
                if {$spread > $worst_spread} {
                    set worst_spread $spread
                    set worst_text [format "%s, %s delays, %s to %s" $edge $delay $low_input $high_input]
                }
            }
        }
        note ""
        if {$worst_spread >= 0} {
            report [expr {$worst_spread <= $lane_spread_limit}] "lane $lane spread $corner" \
                [format "%.3f ns (limit %.1f), %s" $worst_spread $lane_spread_limit $worst_text]
            note [format "lane %d: spread %.3f ns (%s)" $lane $worst_spread $worst_text]
            note ""
        }
    }
}

# Host outputs
# The forwarded clock is timed here as the data that it is on the board:
# without its generated clocks, every host pin is an unconstrained output,
# and its delay counts from the edge of the clock that launches it. The
# tx_clk edge comes half a tx_clk2x period after the data's launch by
# design, so the column against tx_clk is each pin's delay less tx_clk's
# own. Run this last, since it deletes the forwarded clock.
proc host_spread {corner} {
    global host_spread_limit
    set edges [clock_edges]
    foreach clock {tx_clk tx_clk_div} {
        delete_generated_clock [get_clocks $clock]
    }
    set host_pins {tx_clk tx_frame tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]}
    set host_delays {}
    set starts {}
    foreach pin $host_pins {
        foreach delay {max min} {
            set ends [find_timing_paths -to [get_ports $pin] -path_delay $delay -unconstrained \
                -group_path_count 4 -endpoint_path_count 2]
            if {![llength $ends]} {
                report 0 "host $pin $corner" "no path to the pin"
                continue
            }
            set value ""
            foreach end $ends {
                set points [get_property $end points]
                set launch [get_property $end startpoint_clock]
                if {$launch eq "" || ![dict exists $edges [get_name $launch]]} {
                    continue
                }
                set arrival [expr {[get_property [lindex $points end] arrival] - [lindex [dict get $edges [get_name $launch]] 0]}]
                if {$value eq "" || ($delay eq "max" ? $arrival > $value : $arrival < $value)} {
                    set value $arrival
                    dict set starts $pin $delay [get_full_name [get_property $end startpoint]]
                }
            }
            if {$value eq ""} {
                report 0 "host $pin $corner" "no clocked path to the pin"
                continue
            }
            dict set host_delays $delay $pin $value
        }
    }

    note [format "%-12s %-4s %9s %9s  %s" pin path delay "vs tx_clk" register]
    foreach pin $host_pins {
        foreach delay {max min} {
            if {![dict exists $host_delays $delay $pin]} continue
            set value [dict get $host_delays $delay $pin]
            set relative -
            if {[dict exists $host_delays $delay tx_clk]} {
                set relative [format %.3f [expr {$value - [dict get $host_delays $delay tx_clk]}]]
            }
            note [format "%-12s %-4s %9.3f %9s  %s" $pin $delay $value $relative [dict get $starts $pin $delay]]
        }
    }
    foreach delay {max min} {
        if {![dict exists $host_delays $delay]} continue
        set values [dict get $host_delays $delay]
        set early [lindex [lsort -real -stride 2 -index 1 $values] 0]
        set late [lindex [lsort -real -stride 2 -index 1 -decreasing $values] 0]
        set spread [expr {[dict get $values $late] - [dict get $values $early]}]
        report [expr {$spread <= $host_spread_limit && [dict size $values] == [llength $host_pins]}] \
            "host outputs $delay $corner" \
            [format "%.3f ns (limit %.1f) from %s to %s, %d of %d pins" $spread $host_spread_limit $early $late \
                [dict size $values] [llength $host_pins]]
        note [format "host outputs, %s delays: spread %.3f ns from %s to %s" $delay $spread $early $late]
    }
}
