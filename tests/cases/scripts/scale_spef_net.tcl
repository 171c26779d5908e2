# Copies a SPEF file with every capacitance of one net multiplied by a factor
#   tclsh scale_spef_net.tcl SPEF COPY NET FACTOR

lassign $argv spef copy net factor
set input [open $spef]
set output [open $copy w]

# The net's index in the name map, then its *D_NET block
set index ""
set inside 0
set section ""
set scaled 0
while {[gets $input line] >= 0} {
    set fields [split [string trim $line]]
    if {$index eq "" && [llength $fields] == 2 && [lindex $fields 1] eq $net} {
        set index [lindex $fields 0]
    } elseif {$index ne "" && [lindex $fields 0] eq "*D_NET" && [lindex $fields 1] eq $index} {
        set inside 1
        set line "*D_NET $index [expr {[lindex $fields 2] * $factor}]"
    } elseif {$inside && [string match {\*[A-Z]*} [lindex $fields 0]]} {
        set section [lindex $fields 0]
        if {$section eq "*END"} {
            set inside 0
        }
    } elseif {$inside && $section eq "*CAP" && [llength $fields] >= 3} {
        set line "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $factor}]"
        incr scaled
    }
    puts $output $line
}
close $input
close $output

if {$scaled == 0} {
    puts stderr "net $net has no capacitance in $spef"
    exit 1
}
puts "$net ($index): $scaled capacitances scaled by $factor"
