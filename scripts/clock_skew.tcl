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
    set latency {}
    foreach pin $clock_pins {
        if {![get_property $pin is_register_clock]} continue
        if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} continue
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {[\^v]max (\S+) ([\^v]) \(clock} [$path tag] -> clock source_edge]} continue
                if {![dict exists $edges $clock]} continue
                set edge [lindex [dict get $edges $clock] [expr {$source_edge eq "v"}]]
                dict lappend latency $clock [list [expr {[$path arrival] * 1e9 - $edge}] [get_full_name $pin]]
            }
            $paths finish
        }
    }

    dict for {name limit} $limits {
        lassign $limit max_insertion max_skew
        if {![dict exists $latency $name]} {
            report 0 "$name insertion $corner" "no register clock pins found"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $latency $name]]
        lassign [lindex $sorted end] latest latest_pin
        lassign [lindex $sorted 0] earliest earliest_pin
        set skew [expr {$latest - $earliest}]
        report [expr {$latest <= $max_insertion}] "$name insertion $corner" \
            [format "%.3f ns (limit %.1f) at %s, %d registers, %s" $latest $max_insertion $latest_pin \
                [llength $sorted] $clock_state]
        report [expr {$skew <= $max_skew}] "$name skew $corner" \
            [format "%.3f ns (limit %.1f) from %s to %s" $skew $max_skew $earliest_pin $latest_pin]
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
