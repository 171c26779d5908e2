# Chip final database, netlist, constraints and parasitics
source layout/common/kit.tcl

open_stage 5_eco {slow fast} 1

check_placement
global_connect
save_stage 6_final
write_final_views
report_routed_stage 6_final
