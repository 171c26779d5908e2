# Puts a chain of delay cells in front of one pin of an instance in a netlist
#   tclsh delay_pin.tcl NETLIST COPY INSTANCE PIN CELLS

lassign $argv netlist copy instance pin cells
set handle [open $netlist]
set text [read $handle]
close $handle

# The instance's name stands escaped or plain, and its connections follow
# it up to the closing parenthesis and semicolon.
set start [string first " $instance (" $text]
if {$start < 0} {
    set start [string first " \\$instance  (" $text]
}
if {$start < 0} {
    puts stderr "$instance not found in $netlist"
    exit 1
}
set end [string first ");" $text $start]
set body [string range $text $start $end]
if {![regexp -indices "\\.$pin\\((\[^)\]*)\\)" $body -> net]} {
    puts stderr "$instance has no pin $pin"
    exit 1
}
set source [string trim [string range $body {*}$net]]
set body [string replace $body {*}$net selftest_delay_$cells]
set text [string replace $text $start $end $body]

set chain ""
set previous $source
for {set stage 1} {$stage <= $cells} {incr stage} {
    append chain " wire selftest_delay_$stage;\n"
    append chain " sg13g2_dlygate4sd3_1 selftest_delay_cell_$stage (.A($previous), .X(selftest_delay_$stage));\n"
    set previous selftest_delay_$stage
}
set close [string first "endmodule" $text $start]
set text [string replace $text $close [expr {$close + 8}] "${chain}endmodule"]

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
