# Chip detailed route
source layout/common/kit.tcl

open_stage 5_grt {slow fast} 1
estimate_parasitics -global_routing
check_route_entry

# Fillers
# Plain fill cells alone, because the kit's decap cells break M1.b beside
# some cells. Placed ahead of the route, they leave it clean.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.rpt
check_wiring

# The database is written ahead of the extraction, which drops the
# router's patches.
save_stage 5_route
report_routed_stage 5_route
