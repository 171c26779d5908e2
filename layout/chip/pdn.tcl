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
#
# The track memory stands turned, with its array supply pins (VDDARRAY!) in a
# 19 um band at its west end, narrower than the TopMetal1 pitch: on release
# 1.1's outline the nearest VDD strap missed that band by 0.8 um. The
# straps' offset therefore puts a VDD strap (half a pitch after each VSS
# strap) in the middle of the band, and every top SRAM's supply pins are
# checked for a strap of their net once the grid is built.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strap_pitch 50.16
set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
set array_band {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
        set array_band [[$inst findITerm VDDARRAY!] getBBox]
    }
}
if {$array_band eq ""} {
    error "pdn: no track memory to place the straps by"
}
set band_centre [expr {([$array_band xMin] + [$array_band xMax]) / 2.0 / $units}]
set strap_offset [expr {fmod($band_centre - $core_x - $strap_pitch / 2, $strap_pitch)}]
if {$strap_offset < 0} {
    set strap_offset [expr {$strap_offset + $strap_pitch}]
}
set strap_offset [expr {round($strap_offset / 0.01) * 0.01}]
puts [format "pdn: TopMetal1 straps at offset %.2f um, VDD over the track memory's array band at %.2f um" \
    $strap_offset $band_centre]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {12.0 12.0} -spacings {5.0 5.0} \
    -core_offsets {3.0 3.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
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

# Every supply pin of the top SRAMs under a TopMetal1 strap of its net
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {VDD! VDDARRAY! VSS!}} continue
        set net [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
        set box [$iterm getBBox]
        set crossed 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
                if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
                        && [$sbox yMin] <= [$box yMin] && [$sbox yMax] >= [$box yMax]} {
                    set crossed 1
                }
            }
        }
        if {!$crossed} {
            error "pdn: [$inst getName]/$pin has no TopMetal1 $net strap across it"
        }
    }
}

# Supply pads to the core ring
# The generator's own pad connections are left out. On the east and west
# edges they ran VSS straps from the pad ring right across the core, which
# pushed out 18 of the 43 VDD straps and kept every VDD strap off the east
# ring, and sign-off then read 2.5% of drop on VDD against 0.9% on VSS.
# Each supply pad gets short straps of our own instead, placed clear of the
# grid's shapes. A pad's VDD rail lies outside its VSS rail, and the VDD
# ring outside the VSS ring, so VDD leaves the pad on TopMetal2 from the
# pad's own TopMetal2 rail, and VSS from its TopMetal1 rail: under the VDD
# ring on TopMetal1 on the north and south edges, and over it on TopMetal2
# on the east and west edges.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set via_template [$block findVia via6_7_12000_10000_5_6_1960_1960]
if {$via_template eq "NULL"} {
    error "pdn: no TopVia2 array from the generator to copy"
}

# Boxes in the frame of one edge: along the edge, and depth from the die's edge
proc edge_box {side x1 y1 x2 y2} {
    switch $side {
        south { return [list $x1 $x2 $y1 $y2] }
        north { return [list $x1 $x2 [expr {$::die_height - $y2}] [expr {$::die_height - $y1}]] }
        west  { return [list $y1 $y2 $x1 $x2] }
        east  { return [list $y1 $y2 [expr {$::die_width - $x2}] [expr {$::die_width - $x1}]] }
    }
}
proc die_box {side along_low along_high depth_low depth_high} {
    switch $side {
        south { return [list $along_low $depth_low $along_high $depth_high] }
        north { return [list $along_low [expr {$::die_height - $depth_high}] $along_high [expr {$::die_height - $depth_low}]] }
        west  { return [list $depth_low $along_low $depth_high $along_high] }
        east  { return [list [expr {$::die_width - $depth_high}] $along_low [expr {$::die_width - $depth_low}] $along_high] }
    }
}

# TopVia2 array filling a box, with the generator's cuts and spacing
proc top_via {width height} {
    set columns [expr {($width - 1300 + 1060) / 1960}]
    set rows [expr {($height - 1300 + 1060) / 1960}]
    set name "pad_tv2_${columns}x${rows}"
    set via [$::block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$::via_template getViaGenerateRule]
    set params [$::via_template getViaParams]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
        $params $setter 650
    }
    $via setViaParams $params
    return $via
}
proc place_via {wire box} {
    lassign $box x1 y1 x2 y2
    set via [top_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    set x [expr {(($x1 + $x2) / 20) * 10}]
    set y [expr {(($y1 + $y2) / 20) * 10}]
    odb::dbSBox_create $wire $via $x $y STRIPE
}

# Grid shapes on a layer, as edge boxes, with vias on both their layers
proc grid_shapes {side layer} {
    set shapes {}
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
                } elseif {[$sbox getTechLayer] ne $layer} {
                    continue
                }
                set ring [expr {![$sbox isVia] && [$sbox getWireShapeType] eq "RING"}]
                lappend shapes [list $name $ring {*}[edge_box $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
        }
    }
    return $shapes
}

# Pieces of a span along the edge that keep 5 um from every grid shape
# between two depths, at most 27 um wide so that TopMetal needs no slits,
# and 6 um apart. Shapes of the pad's own net count only where the piece
# gets vias, and its ring never.
proc strap_pieces {side layer net vias along_low along_high depth_low depth_high} {
    set blocked {}
    foreach shape [grid_shapes $side $layer] {
        lassign $shape name ring low high shape_low shape_high
        if {$name eq $net && ($ring || !$vias)} continue
        if {$shape_high + 5000 <= $depth_low || $shape_low - 5000 >= $depth_high} continue
        if {$high + 5000 <= $along_low || $low - 5000 >= $along_high} continue
        lappend blocked [list [expr {$low - 5000}] [expr {$high + 5000}]]
    }
    set free {}
    set start $along_low
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span low high
        if {$low > $start} {
            lappend free [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $along_high} {
        lappend free [list $start $along_high]
    }
    set pieces {}
    foreach span $free {
        lassign $span low high
        set count [expr {int(ceil(($high - $low + 6000) / 33000.0))}]
        set width [expr {(($high - $low - 6000 * ($count - 1)) / $count / 10) * 10}]
        if {$width < 6000} continue
        for {set index 0} {$index < $count} {incr index} {
            set piece_low [expr {$low + $index * ($width + 6000)}]
            lappend pieces [list $piece_low [expr {$piece_low + $width}]]
        }
    }
    return $pieces
}

# Rings by edge, as depth ranges
set rings {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} continue
            set horizontal [expr {[$sbox getDX] > [$sbox getDY]}]
            if {$horizontal} {
                set side [expr {[$sbox yMin] < $die_height / 2 ? "south" : "north"}]
            } else {
                set side [expr {[$sbox xMin] < $die_width / 2 ? "west" : "east"}]
            }
            lassign [edge_box $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] - - low high
            dict set rings $side $name [list $low $high [$sbox getTechLayer]]
        }
    }
}

# Core straps to the pad ring
# On the west side the generator leaves the VSS ring only in the channels
# between the partitions, and ends the VSS straps clear of it. Those
# straps are carried on over the rings to the pad ring's VSS rail, which
# runs right round the die and joins every supply pad, and drop to it.
# They keep 5 um clear of the TopMetal2 rail of each VDD pad, and their
# vias keep 5 um inside one cell of the pad ring: the router took vias
# near the edge of a filler for shorts with it.
set pad_depth {}
set vdd_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
    set bbox [$inst getBBox]
    if {[$bbox getDX] < [$bbox getDY]} continue
    set side [expr {[$bbox xMin] < $die_width / 2 ? "west" : "east"}]
    lassign [edge_box $side [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] low high depth -
    dict set pad_depth $side $depth
    dict lappend vdd_pads $side [list [expr {$low - 5000}] [expr {$high + 5000}]]
}
set ring_cells {}
foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    set bbox [$inst getBBox]
    if {[$bbox getDX] < [$bbox getDY]} continue
    set side [expr {[$bbox xMin] < $die_width / 2 ? "west" : "east"}]
    dict lappend ring_cells $side [list [$bbox yMin] [$bbox yMax]]
}
set carried 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set rail [expr {$name eq "VDD" ? 140000 : 160000}]
    foreach side {west east} {
        set ring_spans {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [$sbox getDX] > [$sbox getDY]} continue
                lassign [edge_box $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] low high depth -
                if {$depth < $die_width / 4} {
                    lappend ring_spans [list $low $high]
                }
            }
        }
        set rail_low [expr {[dict get $pad_depth $side] + $rail}]
        set rail_high [expr {$rail_low + 18000}]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal2 || [$sbox getDX] < 1000000} continue
                lassign [edge_box $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] low high depth -
                set blocked 0
                foreach span [concat $ring_spans [expr {$name eq "VSS" ? [dict get $vdd_pads $side] : {}}]] {
                    if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
                        set blocked 1
                    }
                }
                set inside 0
                foreach span [dict get $ring_cells $side] {
                    if {$low - 5000 >= [lindex $span 0] && $high + 5000 <= [lindex $span 1]} {
                        set inside 1
                    }
                }
                if {$blocked || !$inside} continue
                odb::dbSBox_create $wire $top_metal2 {*}[die_box $side $low $high $rail_low $depth] STRIPE
                place_via $wire [die_box $side $low $high $rail_low $rail_high]
                incr carried
            }
        }
    }
}
puts "pdn: $carried core straps carried on to the pad ring"

# Pad straps
# Depths in a pad: VDD rail 140 to 158 um from its outer edge (on TopMetal2
# only from 141.5 to 156.5, and 7.5 um in from its sides), VSS rail 160 to
# 178 um. The pads start 140 um from the die's edge.
# The VSS rail runs on through the neighbouring pads and fillers, so VSS
# straps on TopMetal2 may reach 40 um beyond the pad. On TopMetal1 they
# keep to the pad, since the router takes a strap over a filler's rail for
# a short. VDD pads go first, and VSS keeps clear of their straps.
set joined {}
set pads [concat \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" ? $inst : [continue]}}] \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_IOPadVss" ? $inst : [continue]}}]]
foreach inst $pads {
    set master [[$inst getMaster] getName]
    set bbox [$inst getBBox]
    if {[$bbox getDX] > [$bbox getDY]} {
        set side [expr {[$bbox xMin] < $die_width / 2 ? "west" : "east"}]
    } else {
        set side [expr {[$bbox yMin] < $die_height / 2 ? "south" : "north"}]
    }
    lassign [edge_box $side [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] along_low along_high pad_outer -
    set name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
    lassign [dict get $rings $side $name] ring_low ring_high ring_layer
    if {$name eq "VDD"} {
        set layer $top_metal2
        set start [expr {$pad_outer + 151000}]
        set pieces [strap_pieces $side $layer VDD [expr {$ring_layer ne $layer}] [expr {$along_low + 7500}] [expr {$along_high - 7500}] \
            [expr {$pad_outer + 141500}] $ring_high]
    } else {
        set layer [expr {$ring_layer eq $top_metal2 ? $top_metal1 : $top_metal2}]
        set start [expr {$pad_outer + 160000}]
        set reach [expr {$layer eq $top_metal2 ? 40000 : -2000}]
        set pieces [strap_pieces $side $layer VSS 1 [expr {$along_low - $reach}] [expr {$along_high + $reach}] \
            $start $ring_high]
    }
    foreach piece $pieces {
        lassign $piece low high
        odb::dbSBox_create $wire $layer {*}[die_box $side $low $high $start $ring_high] STRIPE
        if {$layer ne $ring_layer} {
            place_via $wire [die_box $side $low $high $ring_low $ring_high]
        }
        if {$name eq "VSS" && $layer eq $top_metal2} {
            place_via $wire [die_box $side $low $high $start [expr {$pad_outer + 178000}]]
        }
    }
    set width [expr {[tcl::mathop::+ 0 {*}[lmap piece $pieces {expr {[lindex $piece 1] - [lindex $piece 0]}}]] / 1000.0}]
    if {$width < 20} {
        error "pdn: [$inst getName] joins its ring over only $width um"
    }
    lappend joined "[$inst getName] $width"
}
puts "pdn: [llength $joined] supply pads joined to the ring (pad, um of straps):"
puts [join $joined \n]
if {[llength $joined] != 24} {
    error "pdn: [llength $joined] supply pads joined, 24 expected"
}

save_stage 2_3_pdn
