# Chip abstract and timing view for the package and board, one corner a session
#   CORNER=slow|typ|fast SPEF=FILE OUT=DIR
source layout/common/kit.tcl

set view_corner $::env(CORNER)
set out $::env(OUT)

# The chip is timed at its pad pins, with the partitions by their own views
# and the final layout's parasitics of this corner.
read_kit_liberty $view_corner
read_db $build/6_final.odb
set ::clock_tree_built 1

# Board drivers
# The constraints drive every input through a buffer that stands for the
# board. Its delay is the board's own, so the constraints are read with
# set_driving_cell turned off, and the view's arcs start at the pad pins.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/chip/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Forwarded clock
# A timing view has no arc into a generated clock on an output, so tx_clk
# would come without one. Without its generated clocks tx_clk is timed as
# the data that it is on the board, with a clock-to-output arc from
# core_clk like tx_data and tx_frame, and the board relates the three.
foreach clock {tx_clk tx_clk_div} {
    delete_generated_clock [get_clocks $clock]
}

file mkdir $out
write_timing_model -library_name evcat_chip_$view_corner -cell_name evcat_chip $out/evcat_chip_$view_corner.lib

# Abstract
# The package needs the outline and the bond pads alone, so every layer in
# use is blocked over the die but for the pins.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/evcat_chip.lef
}
