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
# The ring carries every pad's current round the core, so it is 12 um
# wide, and the straps are 10 um: with 5 um for both and a pad pair a side
# sign-off read 7.0% of static drop on VDD, and 3.7% with the ring at 12 um
# and four pairs on the north and south edges.
# TopMetal2 lines wider than 5 um stand 5 um apart, and the ring keeps
# inside the 40 um between the pads and the core.
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {12.0 12.0} -spacings {5.0 5.0} \
    -core_offsets {3.0 3.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 12.54 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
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

# Supply pads to the core ring
# The generator joins the ring to the pads only at the corners on VDD: each
# VDD pad's rail lies beyond the pad's VSS rail on TopMetal1, so no
# TopMetal1 connection can reach it. A pad's VDD rail on TopMetal2 lies in
# the clear, so on the north and south edges, where the ring runs on
# TopMetal2, a 60 um TopMetal2 strap joins the VDD ring to each VDD pad's
# rail (sign-off read 2.9% of static drop on VDD without them).
set block [ord::get_db_block]
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set vdd [$block findNet VDD]
set ring {}
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox getWireShapeType] eq "RING" && [$sbox getTechLayer] eq $top_metal2} {
            lappend ring [list [$sbox yMin] [$sbox yMax]]
        }
    }
}
if {[llength $ring] != 2} {
    error "pdn: [llength $ring] VDD ring segments on TopMetal2, 2 expected"
}
set straps [odb::dbSWire_create $vdd ROUTED]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set joined 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
    set rail {}
    foreach mpin [[[$inst getMaster] findMTerm vdd] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $top_metal2 && [$box yMin] > 100000} {
                set rail [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {$rail eq ""} {
        error "pdn: no TopMetal2 rail in [$inst getName]"
    }
    # North and south pads only, 80 um along the edge and 180 um deep. The
    # rail's depth counts from the pad's outer edge, at the die's edge.
    set bbox [$inst getBBox]
    if {[$bbox getDX] > [$bbox getDY]} continue
    lassign $rail rail_low rail_high
    set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    if {[$bbox yMin] > $die_middle} {
        set rail_inner [expr {[$bbox yMax] - $rail_high}]
        set segment [lindex [lsort -integer -index 0 $ring] end]
        set low [lindex $segment 0]
        set high [expr {$rail_inner + 2500}]
    } else {
        set rail_inner [expr {[$bbox yMin] + $rail_high}]
        set segment [lindex [lsort -integer -index 0 $ring] 0]
        set low [expr {$rail_inner - 2500}]
        set high [lindex $segment 1]
    }
    if {$high - $low > 100000 || $high <= $low} {
        error "pdn: [$inst getName] lies [expr {($high - $low) / 1000.0}] um from the VDD ring"
    }
    odb::dbSBox_create $straps $top_metal2 [expr {$centre - 30000}] $low [expr {$centre + 30000}] $high STRIPE
    incr joined
}
puts "pdn: $joined VDD pads on the north and south edges joined to the ring"
if {$joined != 8} {
    error "pdn: $joined VDD pads joined, 8 expected"
}

# On the east and west edges the ring runs on TopMetal1, and a strap there
# needs vias beside the generator's own at the ring and room between the
# VSS straps: a first attempt shorted and left 38 router violations, so
# those four VDD pads still feed the ring through the pad ring alone.

save_stage 2_3_pdn
