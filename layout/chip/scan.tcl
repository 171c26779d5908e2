# Top scan flops
source layout/common/kit.tcl
source layout/common/scan.tcl

read_db $build/2_1_floorplan.odb

# The swap must come before the power grid: later it fails on this kit.
set block [ord::get_db_block]
set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
# The tx_clk divider stays out of scan. It takes a tap of the core_clk tree
# 2 ns ahead of the other registers, which no chain's hold and no port skew
# limit in shift mode could absorb.
swap_scan_flops $enable [list [register_instance u_clocks.divider]]

save_stage 2_2_scan
