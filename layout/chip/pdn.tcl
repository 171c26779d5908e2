# Chip power grid
source layout/common/kit.tcl

read_db $build/2_2_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# A core ring and horizontal straps on TopMetal2 cross the whole core and
# the partitions' TopMetal1 pins. TopMetal2 runs along the rails, so
# vertical TopMetal1 straps bring it down to the rows of the top region.
# No TopMetal2 line is wider than 5 um, and lines side by side stand at
# least 5 um apart.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {5.0 5.0} -spacings {5.0 5.0} \
    -core_offsets {8.0 8.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 12.54 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -macro -name partitions -cells {evcat_quad}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Top SRAMs
# Turned upright, their Metal4 supply pins run east to west, so the
# TopMetal1 straps cross them directly.
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}

pdngen

save_stage 2_3_pdn
