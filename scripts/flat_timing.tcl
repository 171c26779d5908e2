# Setup and hold of the chip and its partitions as one flat design
#   CORNER=slow|fast MODE=func|shift VIEWS=build/scripts/views REPORTS=DIR

set check_name "flat timing $::env(MODE) $::env(CORNER)"
source scripts/flat_timing_read.tcl
set reports $::env(REPORTS)
file mkdir $reports

foreach {check delay} {setup max hold min} {
    set item "$check $mode $corner"
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        report 0 $item "no constrained path"
        continue
    }
    set worst_end [lindex $ends 0]
    set worst [get_property $worst_end slack]
    set tns [total_negative_slack -$delay]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    set path "[get_full_name [get_property $worst_end startpoint]] to [get_full_name [get_property $worst_end endpoint]]"
    report [expr {$worst >= 0}] $item [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints, worst %s" \
        $worst $tns $failing $path]

    set file $reports/${check}_${mode}_$corner.rpt
    report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 3 > $file
    report_checks -path_delay $delay -slack_max 0 -group_path_count 1000 -format end -digits 3 >> $file

    # Ten worst endpoints over every group, one path each
    set file [open $reports/worst_${check}_${mode}_$corner.txt w]
    puts $file [format "%-8s %-60s %-60s %s" slack startpoint endpoint "launch/capture clock"]
    set worst_paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path [lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst_paths] 0 9] {
        set clocks "[get_name [get_property $path startpoint_clock]]/[get_name [get_property $path endpoint_clock]]"
        puts $file [format "%-8.3f %-60s %-60s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $clocks]
    }
    close $file
}

# Minimum pulse width
# The pads shorten each clock's low phase, so the Liberty pulse widths of
# registers, latches and clock gates are checked on the flat clocks.
sta::redirect_string_begin
report_check_types -min_pulse_width -digits 3
set text [sta::redirect_string_end]
set item "pulse width $mode $corner"
if {[regexp {\n(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> pin phase required actual slack verdict]} {
    report [expr {$verdict eq "MET" && $slack >= 0}] $item \
        [format "slack %.3f ns, %s phase %.3f ns against %.3f ns at %s" $slack $phase $actual $required $pin]
} else {
    report 0 $item "no pulse-width check in the timer's report"
}
set file [open $reports/pulse_width_${mode}_$corner.rpt w]
puts $file $text
close $file

finish $check_name
