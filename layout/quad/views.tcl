# Partition abstract and timing views for the top, one corner a session
source layout/common/kit.tcl

set view_corner $::env(CORNER)

# Timing is read from the routed partition with its clock tree. The
# constraints leave out the drivers of the inputs, which the top times
# again with its own cells.
read_kit_liberty $view_corner
read_db $build/6_final.odb
set ::writing_views 1
set ::clock_tree_built 1
read_sdc constraints/quad/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
kit_via_resistance
extract_for_corners $view_corner

file mkdir $build/views
write_timing_model -library_name evcat_quad_$view_corner -cell_name evcat_quad \
    $build/views/evcat_quad_$view_corner.lib

# Abstract
# The top routes nothing across the partition below TopMetal2, so every
# layer up to TopMetal1 is blocked but for the pins.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/evcat_quad.lef
}
