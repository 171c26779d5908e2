# Chip floorplan: die from the pad ring, partitions, top region and pads
source layout/common/kit.tcl

read_kit_lefs
read_kit_liberty
read_verilog $build/1_synth.v
link_design evcat_chip
read_sdc constraints/chip/func.sdc
source $platform/setRC.tcl
kit_via_resistance

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc microns {value} {
    global units
    expr {$value / double($units)}
}

# Objects by kind
set partitions {}
set srams {}
set pads {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$name eq "evcat_quad"} {
        lappend partitions $inst
    } elseif {[string match RM_IHPSG13_* $name]} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isPad] || [string match sg13g2_IOPad* $name]} {
        lappend pads $inst
    } else {
        if {[dict exists $scan_twins $name]} {
            set master [$db findMaster [dict get $scan_twins $name]]
            set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set quad_master [$db findMaster evcat_quad]
set quad_width [microns [$quad_master getWidth]]
set quad_height [microns [$quad_master getHeight]]

# Core
# The four strips stand north to south with 30 um channels between them and
# at both ends. The top region runs the full height east of them, past one
# more channel, wide enough for its cells with scan at 64%. The core's
# height rounds down to whole rows, so the south channel takes the
# remainder and stays within 30 um.
set channel 30.0
set utilization 0.64
set core_height [expr {floor((4 * $quad_height + 5 * $channel) / $row_height) * $row_height}]

# The west edge holds the four lanes' 28 pads in four groups of 570 um
# with a filler gap between groups, 2,310 um of pad row. The pad row is the
# core plus 40.32 um of core ring at each end, so that bounds the core's
# height from below.
set west_floor [expr {ceil((4 * 570.0 + 3 * 10.0 - 2 * 40.32) / $row_height) * $row_height}]
if {$core_height < $west_floor} {
    puts [format "chip: the west pads set the core height, %.2f um for a stack of %.2f um" $west_floor $core_height]
    set core_height $west_floor
}
set top_width [expr {($cell_area / $utilization + $sram_area) / $core_height}]
set core_width [expr {ceil(($quad_width + $channel + $top_width) / $site_width) * $site_width}]

# Die
# The pad ring stands 140 um inside the die (bond pads and seal ring), its
# pads are 180 um deep, and 40 um more hold the core ring.
set ring_offset 140.0
set pad_depth 180.0
set margin [expr {$ring_offset + $pad_depth + 40.32}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "chip: top cells %.0f um2 with scan, top SRAMs %.0f um2, top region %.1f um wide" \
    $cell_area $sram_area $top_width]
puts [format "chip: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

set margin_y [expr {round($margin / $row_height) * $row_height}]
set margin_x [expr {round($margin / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks
set_routing_layers -signal Metal2-TopMetal1

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set top_left [expr {$core_left + $quad_width + $channel}]

# Partitions
# Lane order from north to south, all in R0 so that every lane faces west.
set partition_y {}
foreach inst $partitions index {0 1 2 3} {
    set y [expr {$core_top - ($index + 1) * ($quad_height + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend partition_y $y
}

# Top SRAMs
# Side by side at the north end of the top region, turned upright, with
# their pins facing the logic between them: the track memory on the west
# next to the merge, the record queue on the east next to the host pads.
foreach inst $srams {
    set master [$inst getMaster]
    set width [microns [$master getHeight]]
    set height [microns [$master getWidth]]
    if {[string match RM_IHPSG13_1P_64x64* [$master getName]]} {
        place_macro -macro_name [$inst getName] -location [list $top_left [expr {$core_top - $height}]] \
            -orientation R90
    } else {
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$core_right - $width}] [expr {$core_top - $height}]] -orientation R270
    }
    $inst setPlacementStatus FIRM
}

# Rows clear of the macros
# Half a channel each side leaves no rows in the channels between the
# partitions and beside the top region, where rails could not be fed.
cut_rows -halo_width_x 15 -halo_width_y 15

# Pad ring
# The pads' core supplies join the core nets, and their own ring carries
# the I/O supplies.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $ring_offset

set pad_pitch 80.0
set row_start [expr {$ring_offset + $pad_depth}]
set row_end_x [expr {$die_width - $ring_offset - $pad_depth}]
set row_end_y [expr {$die_height - $ring_offset - $pad_depth}]

# Pads of one I/O row, in groups that each want to stand centred on a
# point. The groups keep their order and are pushed apart, first upward and
# then back from the row's end, so that none overlaps another. The kit's
# supply pads break its rules where they abut another pad, so a supply pad
# keeps a gap for an I/O filler to each neighbour. Pads stand on whole
# microns, the I/O rows' site.
set supply_gap 10.0
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
proc place_pad_row {row groups low high} {
    global pad_pitch supply_gap supply_masters
    set block [ord::get_db_block]

    # Offsets within each group
    set layout {}
    foreach group [lsort -real -index 0 $groups] {
        lassign $group centre names
        set offsets {}
        set length 0.0
        set previous 0
        foreach name $names {
            set supply [expr {[[[$block findInst $name] getMaster] getName] in $supply_masters}]
            if {![llength $offsets]} {
                set first $supply
            } elseif {$supply || $previous} {
                set length [expr {$length + $supply_gap}]
            }
            lappend offsets $length
            set length [expr {$length + $pad_pitch}]
            set previous $supply
        }
        lappend layout [list $centre $names $offsets $length $first $previous]
    }
    set gaps [list 0.0]
    for {set i 1} {$i < [llength $layout]} {incr i} {
        set touching [expr {[lindex $layout $i-1 5] || [lindex $layout $i 4]}]
        lappend gaps [expr {$touching ? $supply_gap : 0.0}]
    }

    # Upward, then back from the end
    set starts {}
    set end [expr {ceil($low)}]
    foreach item $layout gap $gaps {
        lassign $item centre names offsets length
        set start [expr {max(floor($centre - $length / 2), ceil($end + $gap))}]
        lappend starts $start
        set end [expr {$start + $length}]
    }
    set limit [expr {floor($high)}]
    for {set i [expr {[llength $layout] - 1}]} {$i >= 0} {incr i -1} {
        set length [lindex $layout $i 3]
        if {[lindex $starts $i] + $length > $limit} {
            lset starts $i [expr {$limit - $length}]
        }
        set limit [expr {[lindex $starts $i] - [lindex $gaps $i]}]
    }
    if {[lindex $starts 0] < $low} {
        error [format "%s: pads need %.0f um more than the row from %.0f to %.0f" \
            $row [expr {$low - [lindex $starts 0]}] $low $high]
    }

    foreach item $layout start $starts {
        lassign $item centre names offsets
        foreach name $names offset $offsets {
            place_pad -row $row -location [expr {$start + $offset}] $name
        }
    }
}

proc pad_names {pattern} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $inst getName
    }]
}

# West: each lane's pads beside its partition, the clock among its data,
# with one supply pad each, listed from north to south and placed upward.
# Seven pads and a filler gap take 570 um, so where the strips stand closer
# than that the groups are pushed apart by a few microns.
set west_supplies [pad_names u_pad_west_*]
set groups {}
foreach y $partition_y lane {0 1 2 3} {
    set names [list u_pad_lane_data_[expr {4 * $lane}] u_pad_lane_data_[expr {4 * $lane + 1}] \
        u_pad_lane_clk_$lane u_pad_lane_data_[expr {4 * $lane + 2}] u_pad_lane_data_[expr {4 * $lane + 3}] \
        u_pad_lane_frame_$lane [lindex $west_supplies $lane]]
    lappend groups [list [expr {$y + $quad_height / 2}] [lreverse $names]]
}
place_pad_row IO_WEST $groups $row_start $row_end_y

# North: the control pads at the east end over the top region, the scan
# inputs west of them over the scan pins of u_quad0, and the supplies in
# the west half. Three more core supply pairs spread along the west part of
# the edge, so that no part of the core ring lies far from a pad.
set groups [list \
    [list $row_end_x [list u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en]] \
    [list [expr {$core_left + $quad_width - 130.0}] [pad_names u_pad_scan_in_*]] \
    [list [expr {$die_width / 4}] [pad_names u_pad_north_*_0]]]
foreach pair {1 2 3} fraction {0.13 0.40 0.55} {
    lappend groups [list [expr {$die_width * $fraction}] [list u_pad_north_vdd_$pair u_pad_north_vss_$pair]]
}
place_pad_row IO_NORTH $groups $row_start $row_end_x

# South: the scan outputs below the east end of u_quad3 and the top region,
# the supplies in the west half.
set groups [list \
    [list $top_left [pad_names u_pad_scan_out_*]] \
    [list [expr {$die_width / 4}] [pad_names u_pad_south_*_0]]]
foreach pair {1 2 3} fraction {0.13 0.40 0.55} {
    lappend groups [list [expr {$die_width * $fraction}] [list u_pad_south_vdd_$pair u_pad_south_vss_$pair]]
}
place_pad_row IO_SOUTH $groups $row_start $row_end_x

# East: below the SRAMs, the return lane to the north and the host data to
# the south, with tx_clk among its data, listed from north to south, and
# two more core supply pairs beside the SRAMs. Where the edge below the
# SRAMs is too short for the host group, its northmost pads (the return
# lane's) stand beside the record queue's SRAM and reach the logic over it.
set east [concat [list u_pad_host_clk] [pad_names u_pad_rx_data_*] [list u_pad_rx_frame] \
    u_pad_east_vdd_0 u_pad_east_vss_0 \
    [pad_names u_pad_east_iovdd_*] \
    [list u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3 u_pad_tx_clk \
        u_pad_tx_data_4 u_pad_tx_data_5 u_pad_tx_data_6 u_pad_tx_data_7 u_pad_tx_frame] \
    [pad_names u_pad_east_iovss_*]]
set sram_bottom [expr {$core_top - 784.48}]
set groups [list \
    [list [expr {($row_start + $sram_bottom) / 2}] [lreverse $east]] \
    [list [expr {($sram_bottom + $row_end_y) / 2}] [list u_pad_east_vdd_1 u_pad_east_vss_1 u_pad_east_vdd_2 u_pad_east_vss_2]]]
place_pad_row IO_EAST $groups $row_start $row_end_y

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 [pad_names u_pad_*] -offset {5.0 -70.0}

# Port pins
# The bond pads join every metal layer from Metal2 up. Signal ports take
# their pins on TopMetal1, the top signal layer, and supply ports keep theirs
# on TopMetal2 with the grid.
set top_metal1 [[$db getTech] findLayer TopMetal1]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $pin $top_metal1 {*}$box
        }
        $pin setPlacementStatus $status
        incr moved
    }
}
puts "chip: $moved signal port pins on TopMetal1"
remove_io_rows

# Host output cluster
# The host output registers and the tx_clk register stay in a band along
# the east edge beside the tx pads, so that the eight data bits, tx_frame
# and tx_clk see the same wires.
set tx_low [expr {1e9}]
set tx_high 0
foreach name [pad_names u_pad_tx_*] {
    set box [[$block findInst $name] getBBox]
    set tx_low [expr {min($tx_low, [microns [$box yMin]])}]
    set tx_high [expr {max($tx_high, [microns [$box yMax]])}]
}
set region [odb::dbRegion_create $block tx_cluster]
odb::dbBox_create $region [expr {round(($core_right - 60.0) * $units)}] [expr {round($tx_low * $units)}] \
    [expr {round($core_right * $units)}] [expr {round($tx_high * $units)}]
set group [odb::dbGroup_create $region tx_cluster]
set clustered 0
foreach inst [$block getInsts] {
    if {[string match u_host_tx.* [$inst getName]]} {
        $group addInst $inst
        incr clustered
    }
}
puts "tx cluster: $clustered cells"

report_design_area
save_stage 2_1_floorplan
