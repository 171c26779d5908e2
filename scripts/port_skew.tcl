# Lane input and host output skew at the chip's pins
#   CORNER=slow|fast VIEWS=build/scripts/views REPORT=FILE

set ::env(MODE) func
set check_name "port skew $::env(CORNER)"
source scripts/flat_timing_read.tcl
source scripts/skew_measure.tcl
set report_file [open $::env(REPORT) w]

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

lane_spread $corner
host_spread $corner

close $report_file
finish $check_name
