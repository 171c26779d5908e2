# Lane and host-output skew report of the final chip, one corner
#   CORNER=slow|fast VIEWS=build/handoff/work/views REPORT=FILE

set ::env(MODE) func
set check_name "skew report $::env(CORNER)"
source scripts/flat_timing_read.tcl
source scripts/skew_measure.tcl

# Verdicts and tables are kept as they come and written out at the end,
# the verdicts first.
set verdicts {}
set details {}

proc note {line} {
    lappend ::details $line
}

rename report report_line
proc report {ok item figure} {
    report_line $ok $item $figure
    set word [expr {$ok eq "info" ? "INFO" : ($ok ? "PASS" : "FAIL")}]
    lappend ::verdicts [format "%-4s  %-40s %s" $word $item $figure]
}

if {!$tree} {
    report 0 "clock trees" "a level has no clock tree, so this is not its final layout"
    finish $check_name
}

set clock_pins [clock_network_pins]
clock_insertion $corner $clock_pins "with the clock tree"
clock_duty $corner $clock_pins

note "Lane inputs: data minus clock delay from the pin to the capture register, in ns"
note ""
lane_spread $corner

note "Host outputs: delay at the pin from the launching clock edge, and against tx_clk, in ns"
note ""
host_spread $corner

set handle [open $::env(REPORT) w]
puts $handle "Lane and host-output skew, corner $corner"
puts $handle "Liberty: cells $cells, SRAMs $srams, pads $pads"
foreach level {chip quad} {
    puts $handle "$level: $view($level,netlist), $view($level,spef,$corner)"
}
puts $handle ""
puts $handle [join $verdicts "\n"]
puts $handle [format "%s: %s" $check_name [expr {$failures ? "$failures failed" : "all passed"}]]
puts $handle ""
puts $handle [join $details "\n"]
close $handle

finish $check_name
