# Lane input and host output skew at the chip's pins
#   CORNER=slow|fast VIEWS=build/scripts/views REPORT=FILE

set ::env(MODE) func
set check_name "port skew $::env(CORNER)"
source scripts/flat_timing_read.tcl
set report_file [open $::env(REPORT) w]
set lane_limit 1.0
set host_limit 1.0

proc note {line} {
    global report_file
    puts $report_file $line
}

note "Lane input and host output skew, corner $corner"
foreach level {quad chip} {
    note "$level: $view($level,origin)"
}
note "clocks: [expr {$tree ? {propagated through the clock trees} : {lane clocks propagated, others ideal, since a level has no clock tree yet}}]"
note ""

# A lane clock runs from its pad straight to its partition, whose own tree
# is in the partition's netlist, so it is propagated even before the chip
# has a tree.
set_propagated_clock [get_clocks lane_clk*]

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
        report [expr {$worst_spread <= $lane_limit}] "lane $lane spread $corner" \
            [format "%.3f ns (limit %.1f), %s" $worst_spread $lane_limit $worst_text]
        note [format "lane %d: spread %.3f ns (%s)" $lane $worst_spread $worst_text]
        note ""
    }
}

# Host outputs
# The forwarded clock is timed here as the data that it is on the board:
# without its generated clocks, every host pin is an unconstrained output,
# and its delay counts from the edge of the clock that launches it.
proc first_rise {clock} {
    sta::redirect_string_begin
    report_clock_properties
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[lindex $line 0] eq $clock} {
            return [lindex $line 2]
        }
    }
    error "no waveform for clock $clock"
}

foreach clock {tx_clk tx_clk_div} {
    delete_generated_clock [get_clocks $clock]
}
set host_pins {tx_clk tx_frame tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]}
note [format "%-12s %-4s %9s  %s" pin path delay register]
set host_delays {}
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
            if {$launch eq ""} {
                continue
            }
            set arrival [expr {[get_property [lindex $points end] arrival] - [first_rise [get_name $launch]]}]
            if {$value eq "" || ($delay eq "max" ? $arrival > $value : $arrival < $value)} {
                set value $arrival
                set start [get_full_name [get_property $end startpoint]]
            }
        }
        if {$value eq ""} {
            report 0 "host $pin $corner" "no clocked path to the pin"
            continue
        }
        note [format "%-12s %-4s %9.3f  %s" $pin $delay $value $start]
        dict set host_delays $delay $pin $value
    }
}
foreach delay {max min} {
    if {![dict exists $host_delays $delay]} continue
    set values [dict get $host_delays $delay]
    set early [lindex [lsort -real -stride 2 -index 1 $values] 0]
    set late [lindex [lsort -real -stride 2 -index 1 -decreasing $values] 0]
    set spread [expr {[dict get $values $late] - [dict get $values $early]}]
    report [expr {$spread <= $host_limit && [dict size $values] == [llength $host_pins]}] \
        "host outputs $delay $corner" \
        [format "%.3f ns (limit %.1f) from %s to %s, %d of %d pins" $spread $host_limit $early $late \
            [dict size $values] [llength $host_pins]]
    note [format "host outputs, %s delays: spread %.3f ns from %s to %s" $delay $spread $early $late]
}

close $report_file
finish $check_name
