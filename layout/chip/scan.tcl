# Top scan flops
source layout/common/kit.tcl
source layout/common/scan.tcl

read_db $build/2_1_floorplan.odb

# The swap must come before the power grid: later it fails on this kit.
set block [ord::get_db_block]
set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
swap_scan_flops $enable

save_stage 2_2_scan
