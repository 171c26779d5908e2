# Partition floorplan: strip, macros and pins
source layout/common/kit.tcl

read_kit_lefs
read_kit_liberty
read_verilog $build/1_synth.v
link_design evcat_quad
read_sdc constraints/quad/func.sdc
source $platform/setRC.tcl
kit_via_resistance

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Strip size
# Cells count at the area of their scan twins, since the flops are swapped
# for scan flops right after this stage. The strip is 3.7 times as wide as
# it is high, and the cells take 65% of it less its macros.
set cell_area 0.0
set macro_area 0.0
set fifo {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        switch -glob $name {
            RM_IHPSG13_2P_256x16* { lappend fifo $inst }
            RM_IHPSG13_1P_256x64* { lappend banks $inst }
        }
        continue
    }
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
if {[llength $fifo] != 1 || [llength $banks] != 4} {
    error "expected one FIFO macro and four banks, found [llength $fifo] and [llength $banks]"
}
set utilization 0.65
set aspect 3.7
set row_height 3.78
set site_width 0.48

# The rows cut around the macros hold no cells either: 16 um beside each
# macro, 10 um above and below it, and the gap between the bank columns.
# The turned FIFO has its halo all round, the banks on their inner side.
set fifo_master [[lindex $fifo 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]
set fifo_long [expr {[$fifo_master getWidth] / double($units)}]
set fifo_short [expr {[$fifo_master getHeight] / double($units)}]
set bank_long [expr {[$bank_master getWidth] / double($units)}]
set bank_short [expr {[$bank_master getHeight] / double($units)}]
set keep_out [expr {($fifo_short + 32.0) * ($fifo_long + 20.0) - $fifo_short * $fifo_long \
    + 2 * (2 * 16.0 + 31.04) * $bank_short + 4 * $bank_long * 10.0}]
set core_area [expr {$cell_area / $utilization + $macro_area + $keep_out}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]
puts [format "strip: cells %.0f um2 with scan, macros %.0f um2, keep-out %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $keep_out $core_width $core_height]

# Die and rows
# Two rows and 16 sites of margin keep the rows and tracks on one grid.
set margin_x 7.68
set margin_y 7.56
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks
set_routing_layers -signal Metal2-Metal5

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set middle [expr {$die_height / 2}]

# Lane FIFO
# Turned R90, its pins face east; it stands at the middle of the west edge,
# with room between it and the lane pins for the capture registers.
set fifo [lindex $fifo 0]
set fifo_master [$fifo getMaster]
set fifo_width [expr {[$fifo_master getHeight] / double($units)}]
set fifo_height [expr {[$fifo_master getWidth] / double($units)}]
set fifo_x [snap [expr {$core_left + 30.0}] $site_width]
set fifo_y [snap [expr {$middle - $fifo_height / 2}] $row_height]
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R90

# Surface banks
# Two columns, the first at 290/2280 of the strip's width, 31 um apart. The
# north pair is flush with the north edge in R0 and the south pair with the
# south edge in MX, so all four face their pins to the band between them.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($units)}]
set bank_height [expr {[$bank_master getHeight] / double($units)}]
set column_gap 31.04
set west_x [expr {max($core_left + 290.0 * $die_width / 2280.0, $fifo_x + $fifo_width + 60.0)}]
set west_x [snap $west_x $site_width]
set east_x [snap [expr {$west_x + $bank_width + $column_gap}] $site_width]
if {$east_x + $bank_width > $core_right - 60.0} {
    error "the strip is too narrow for the bank columns"
}
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
foreach bank $banks x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {R0 R0 MX MX} {
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
}
foreach inst [concat [list $fifo] $banks] {
    $inst setPlacementStatus FIRM
}

# Rows clear of the macros
# 16 um each side also leaves the 31 um gap between the bank columns
# empty, where cells would crowd the mouths of the channel.
cut_rows -halo_width_x 16 -halo_width_y 10

# Pins
# Lane pins at the middle of the west edge, scan pins near the east end of
# the north and south edges at the same x, everything else on the east edge.
set lane_pins {lane_clk lane_data[*] lane_frame}
set scan_left [expr {$die_width - 160.0}]
set scan_right [expr {$die_width - 100.0}]
set east_pins {}
foreach port [all_inputs] {
    lappend east_pins [get_name $port]
}
foreach port [all_outputs] {
    lappend east_pins [get_name $port]
}
set east_pins [lsearch -all -inline -not -regexp $east_pins {^(lane_|scan_in|scan_out)}]
set_io_pin_constraint -pin_names $lane_pins -region left:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names {scan_in[*]} -region top:$scan_left-$scan_right
set_io_pin_constraint -pin_names {scan_out[*]} -region bottom:$scan_left-$scan_right
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_1_floorplan
