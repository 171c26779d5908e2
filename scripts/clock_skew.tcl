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

# Latest and earliest latency at the register clock pins of one clock
# Only arrivals that rise at the pin count, from either source edge, so a
# register behind an inverting path is counted from the falling edge.
proc rising_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 3
    set text [sta::redirect_string_end]
    set earliest {}
    set latest {}
    set active 0
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set active [expr {$to eq "rise"}]
        } elseif {$active && [regexp -indices {(-?[\d.]+)\s+network latency (\S+)} $line -> number name]} {
            # The earliest stands in the first column, the latest in the second.
            set value [string range $line {*}$number]
            set pin [string range $line {*}$name]
            if {[lindex $number 1] < 9} {
                if {$earliest eq "" || $value < [lindex $earliest 0]} {
                    set earliest [list $value $pin]
                }
            } elseif {$latest eq "" || $value > [lindex $latest 0]} {
                set latest [list $value $pin]
            }
        }
    }
    return [list $earliest $latest]
}

set clock_state [expr {$tree ? "with the clock tree" : "estimate, no clock tree yet"}]
if {$mode eq "func"} {
    # Macros
    # Their clocks are tapped early on purpose and the limits are for the
    # registers, so a constant on each macro clock pin stops the clock there.
    set macro_pins 0
    foreach pin $clock_pins {
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
            set_case_analysis 0 $pin
            incr macro_pins
        }
    }
    puts "macro clock pins left out: $macro_pins"

    # Insertion is the latest late arrival, on-chip variation included.
    dict for {name limit} $limits {
        lassign [rising_latency $name] earliest latest
        if {$latest eq ""} {
            report 0 "$name insertion $corner" "no register clock pins found"
            continue
        }
        set max_insertion [lindex $limit 0]
        lassign $latest value pin
        report [expr {$value <= $max_insertion}] "$name insertion $corner" \
            [format "%.3f ns (limit %.1f) at %s, %s" $value $max_insertion $pin $clock_state]
    }

    # Skew is the spread of arrivals at the corner itself. The derates are
    # taken off first, since they would count a tenth of the insertion as
    # skew.
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early $kind 1.0
        set_timing_derate -late $kind 1.0
    }
    dict for {name limit} $limits {
        lassign [rising_latency $name] earliest latest
        if {$latest eq "" || $earliest eq ""} {
            report 0 "$name skew $corner" "no register clock pins found"
            continue
        }
        set max_skew [lindex $limit 1]
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        report [expr {$skew <= $max_skew}] "$name skew $corner" \
            [format "%.3f ns (limit %.1f) from %s to %s" $skew $max_skew [lindex $earliest 1] [lindex $latest 1]]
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
