# Lane window at the partition pins, one corner and board drive
#   CORNER=slow|fast CASE=name VIEWS=build/scripts/views [EXTRA_SDC=file] [QUAD_CONFIG=file]
#
# The chip's lane pins carry data from 3.0 to 7.0 ns after each lane_clk
# edge. By the time data and clock reach a partition they have passed
# their pads and the top's wires, and the pad's falling delay grows with
# the board's edge while its rising delay hardly moves. We take each
# edge's arrival at the partition from the flat chip with the constraints'
# derates, and turn the pin window into one against the clock at the
# partition pin:
#   earliest = 3.0 + earliest data after edge E - latest clock edge E
#   latest   = 7.0 + latest data after edge E - earliest next clock edge
# The partition's own lane budget must hold every lane's window.

set ::env(MODE) func
set check_name "lane window $::env(CORNER) $::env(CASE)"
source scripts/flat_timing_read.tcl

proc note {line} {
    puts $line
}

# Partition budget
# The sign-off configuration of the partition states the window that its
# own run times the lane inputs against.
set budget {}
set config signoff/quad.toml
if {[info exists ::env(QUAD_CONFIG)]} {
    set config $::env(QUAD_CONFIG)
}
set handle [open $config]
set text [read $handle]
close $handle
set entry [string first {name = ["lane_data*", "lane_frame"]} $text]
if {$entry < 0 || ![regexp -start $entry {input_ns = \[([-0-9.]+), ([-0-9.]+)\]} $text -> budget_min budget_max]} {
    fail_input $check_name "no lane input_ns entry in $config"
}

# The window below is pin to pin, so the budget must count from lane_clk
# at the partition pin too, not from the clock at the registers.
set entry_end [string first {[[} $text [expr {$entry + 1}]]
if {$entry_end < 0} {
    set entry_end end
}
if {![regexp {\nagainst = "pin"\n} [string range $text $entry $entry_end]]} {
    fail_input $check_name "the lane entry in $config does not count its budget from the pins (against = \"pin\")"
}

# Arrival at the first cells inside the partition
# Returns {edge transition early late} for every path that reaches one of
# the leaf loads of the port's net inside the partition, times counted
# from the launching clock edge at the chip's pin.
proc edge_arrivals {partition port clock} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
        if {[get_property $pin direction] eq "input" && [string match $partition/* [get_full_name $pin]]} {
            lappend loads $pin
        }
    }
    set found {}
    foreach pin $loads {
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                foreach delay {min max} {
                    set paths [$vertex path_iterator $transition $delay]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {[\^v](min|max) (\S+) ([\^v])} [$path tag] -> - name edge]} continue
                        if {$name ne $clock} continue
                        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
                        set start [expr {$edge eq "rise" ? 0.0 : $half}]
                        dict lappend found [list $edge $transition $delay] [expr {[$path arrival] * 1e9 - $start}]
                    }
                    $paths finish
                }
            }
        }
    }
    return $found
}

proc pick {found edge delay} {
    set values {}
    dict for {key times} $found {
        lassign $key key_edge - key_delay
        if {$key_edge eq $edge && $key_delay eq $delay} {
            lappend values {*}$times
        }
    }
    return $values
}

set_propagated_clock [all_clocks]
set window_min 1e9
set window_max -1e9
note [format "%-6s %-5s %9s %9s %9s %9s %9s %9s" lane edge clk_early clk_late data_min data_max earliest latest]
for {set lane 0} {$lane < 4} {incr lane} {
    set partition u_quad$lane
    set clock lane_clk$lane
    set clock_arrivals [edge_arrivals $partition lane_clk $clock]
    set data_arrivals {}
    foreach port {lane_data[0] lane_data[1] lane_data[2] lane_data[3] lane_frame} {
        dict for {key times} [edge_arrivals $partition $port $clock] {
            dict lappend data_arrivals $key {*}$times
        }
    }
    foreach edge {rise fall} {
        set next [expr {$edge eq "rise" ? "fall" : "rise"}]
        set clock_late [pick $clock_arrivals $edge max]
        set clock_next_early [pick $clock_arrivals $next min]
        set clock_early [pick $clock_arrivals $edge min]
        set data_early [pick $data_arrivals $edge min]
        set data_late [pick $data_arrivals $edge max]
        if {![llength $clock_late] || ![llength $clock_next_early] || ![llength $data_early] || ![llength $data_late]} {
            report 0 "lane $lane $edge" "no arrival at the partition's lane pins"
            continue
        }
        # Data arrivals already hold the 3.0 and 7.0 ns input delays.
        set clock_late [tcl::mathfunc::max {*}$clock_late]
        set clock_next_early [tcl::mathfunc::min {*}$clock_next_early]
        set data_min [tcl::mathfunc::min {*}$data_early]
        set data_max [tcl::mathfunc::max {*}$data_late]
        set earliest [expr {$data_min - $clock_late}]
        set latest [expr {$data_max - $clock_next_early}]
        note [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $lane $edge \
            [tcl::mathfunc::min {*}$clock_early] $clock_late $data_min $data_max $earliest $latest]
        set window_min [expr {min($window_min, $earliest)}]
        set window_max [expr {max($window_max, $latest)}]
    }
}

if {$window_min > $window_max} {
    report 0 "lane window $::env(CORNER) $::env(CASE)" "no lane was measured"
} else {
    report [expr {$budget_min <= $window_min && $budget_max >= $window_max}] \
        "lane window $::env(CORNER) $::env(CASE)" \
        [format "%.3f to %.3f ns at the partition pins, budget %.1f to %.1f ns" $window_min $window_max $budget_min $budget_max]
}
finish $check_name
