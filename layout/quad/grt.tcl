# Partition global route
source layout/common/kit.tcl

open_stage 4_cts {slow fast} 1
set block [ord::get_db_block]

# Diodes at the inputs
# The top's wires join the input nets at the pins, and the top sees no gate
# behind the abstract, so its antenna check can't protect the gates inside.
# Each input gets a diode right beside its pin.
set units [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    add_diode $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
detailed_placement
global_connect

# Routing resources
# Metal2 and Metal3 carry most pin access, and keeping them sparse at this
# stage roughly halves the detailed route. The band between the banks is
# about 240 um high, and the bank data, the class bus and the patch loads
# cross it east to west on Metal3 and Metal5. Half of Metal3 left it over
# its adjusted capacity with free tracks beside, and the router's detours
# then cost the bank data up to 1.3 ns, so Metal3 keeps 70% here.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/reports/5_grt_congestion.rpt

# Timing repair on the global routes
# The extracted wires load a net up to a fifth more than these estimates.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_both_modes -cap_margin 20 -slew_margin 20
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/reports/5_grt_antennas.rpt

check_placement
global_connect

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 3 > $build/reports/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $build/reports/5_grt_hold.rpt

save_stage 5_grt
