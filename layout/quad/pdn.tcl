# Partition power grid
source layout/common/kit.tcl

read_db $build/2_2_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 and vertical straps on TopMetal1, which are the
# partition's supply pins. The top reaches them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 12.54
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Surface banks
# Their supply pins run up on Metal4, so Metal5 stripes cross them and
# carry them to the TopMetal1 straps. Metal5 is the only signal layer
# over the banks, so the stripes stay sparse.
define_pdn_grid -macro -name banks -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Lane FIFO
# Turned R90, its Metal4 supply pins run east to west, so the TopMetal1
# straps cross them directly.
define_pdn_grid -macro -name fifo -cells {RM_IHPSG13_2P_256x16_c2_bm_bist} -halo {2 2 2 2}
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

pdngen

save_stage 2_3_pdn
