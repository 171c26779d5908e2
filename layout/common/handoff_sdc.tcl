# One mode's constraints of a level as sign-off reads them, for the hand-off
#   LEVEL=quad|chip MODE=func|shift SPEF_SLOW=FILE SPEF_TYP=FILE SPEF_FAST=FILE OUT=FILE
source layout/common/kit.tcl

set mode $::env(MODE)

# The final layout with its parasitics at every corner. A port delay that
# counts from the mean clock arrival then gets a reference pin that lies
# near the mean at all three.
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_kit_liberty $corner $corner
}
read_db $build/6_final.odb
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(OUT)

# The driving cells are written with the library of the first corner. The
# cell is the same in every corner's library, so its library is left out,
# as a tool with another corner's library loaded would not find it.
set handle [open $::env(OUT)]
set text [read $handle]
close $handle
set handle [open $::env(OUT) w]
puts -nonewline $handle [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
close $handle
