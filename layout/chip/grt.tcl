# Chip global route
source layout/common/kit.tcl

open_stage 4_cts {slow fast} 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Diodes beside the gates that the partitions drive
# The partitions' own diodes guard their inputs. Their outputs reach the
# top's gates through the top's wires, which may climb to TopMetal1 before
# the driver's diffusion joins them, so each such gate gets a diode.
set diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "evcat_quad"} continue
    foreach pin [$partition getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            add_diode $net [expr {$x / double($units)}] [expr {$y / double($units)}]
            incr diodes
        }
    }
}
puts "diodes beside gates driven by partitions: $diodes"
detailed_placement
global_connect

# Routing resources
# As in the partitions, Metal2 and Metal3 are kept sparse for pin access.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file $build/reports/5_grt_congestion.rpt

# Timing repair on the global routes
# The extracted wires load a net up to a fifth more than these estimates.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_both_modes -cap_margin 20 -slew_margin 20
# The lane inputs' hold slack is over 1.7 ns at both corners, yet hold
# repair here put 0.8 ns of delay cells on lane_data[5] alone, which took
# lane 1's input spread to 1.2 ns against its 1.0 ns budget. So their nets
# are held, as the reset trees are.
set held [concat [reset_tree_nets] [lane_input_nets]]
foreach net $held {
    $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
foreach net $held {
    $net setDoNotTouch 0
}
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
