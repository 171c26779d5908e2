# Partition scan flops
source layout/common/kit.tcl
source layout/common/scan.tcl

read_db $build/2_1_floorplan.odb

# The swap must come before the power grid: later it fails on this kit.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
swap_scan_flops $enable

save_stage 2_2_scan
