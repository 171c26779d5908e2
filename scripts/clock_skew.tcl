# Insertion delay and skew per clock across both levels, and clock slew
#   CORNER=slow|typ|fast MODE=func|shift VIEWS=build/scripts/views

set check_name "clock skew $::env(MODE) $::env(CORNER)"
source scripts/flat_timing_read.tcl
source scripts/skew_measure.tcl

set clock_pins [clock_network_pins]
set clock_state [expr {$tree ? "with the clock tree" : "estimate, no clock tree yet"}]
if {$mode eq "func"} {
    clock_insertion $corner $clock_pins $clock_state
    clock_duty $corner $clock_pins

    # Edge at each clock pad's input
    # The pad's delay grows with this edge, which the board model and any
    # parasitics on the board-facing net set. Past the pad's own transition
    # limit that delay is read off the end of its tables, and the insertion
    # above is no figure.
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set violators [sta::redirect_string_end]
    dict for {name limit} $clock_limits {
        foreach source [get_property [get_clocks $name] sources] {
            if {[get_property $source direction] ne "input"} continue
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports [get_full_name $source]]]] {
                if {[get_property $load direction] ne "input" || ![llength [$load vertices]]} continue
                set load_name [get_full_name $load]
                set over 0
                foreach line [split $violators "\n"] {
                    if {[lindex $line 0] eq $load_name} {
                        set over 1
                    }
                }
                report [expr {!$over}] "$name pad input $corner" \
                    [format "%.3f ns at %s%s" [get_property $load slew_max] $load_name \
                        [expr {$over ? ", over the pad's own limit" : ""}]]
            }
        }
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
