# Partition placement
source layout/common/kit.tcl
source layout/common/scan.tcl

open_stage 2_3_pdn
set block [ord::get_db_block]

# Port buffers
# scan_en and test_mode sit under case analysis in this mode, which the
# port buffering passes over, so they get their buffers by hand.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$block findBTerm $port] getNet] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Fences
# The region holds the matching registers and no other cell.
set units [$block getDbUnitsPerMicron]
proc fence {name pattern x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "$name: $count registers fenced"
}

# Bank read data in a strip along each bank's pin edge, just past its
# keep-out. The read access takes 5.5 ns of the cycle at the slow corner,
# and the placer had pulled registers up to 750 um towards the class bus.
#
# Scrubbers beside their banks, past the read data: each reads its bank's
# data into a stale test and a pointer update of about 5 ns, and the placer
# had drawn all four to the scheduler at the west end, 900 um from the east
# banks.
for {set k 0} {$k < 4} {incr k} {
    set bank [[$block findInst "u_surface.g_bank\\\[$k\\\].u_bank.u_sram.u_macro"] getBBox]
    set middle [expr {([$bank xMin] + [$bank xMax]) / 2}]
    if {$k < 2} {
        set edge [expr {[$bank yMin] - 10 * $units}]
        set side -1
    } else {
        set edge [expr {[$bank yMax] + 10 * $units}]
        set side 1
    }
    set strip [expr {$edge + $side * 12 * $units}]
    fence read_data_$k "^u_surface\\.g_bank\\\\?\\\[$k\\\\?\\\]\\.u_bank\\.data\\\\?\\\[" \
        [$bank xMin] [expr {min($edge, $strip)}] [$bank xMax] [expr {max($edge, $strip)}]
    set near [expr {$strip + $side * 2 * $units}]
    set far [expr {$near + $side * 40 * $units}]
    fence scrubber_$k "^u_surface\\.u_scheduler\\.g_scrub\\\\?\\\[$k\\\\?\\\]\\.u_scrubber\\." \
        [expr {$middle - 30 * $units}] [expr {min($near, $far)}] [expr {$middle + 30 * $units}] [expr {max($near, $far)}]
}

# Global placement
global_placement -timing_driven -routability_driven -density 0.72

# Scan chains
# Each starts at its scan_in pin and ends in a lockup latch before the
# buffer of its scan_out pin, in the order of the pins. The lane clock's
# flops lie inside chain 0, so that every scan port of the partition is
# timed against core_clk: in the chip's shift mode the lane clock pin
# carries no clock, and its timing view would leave a port in that domain
# unconstrained.
set heads {}
set tails {}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend heads [[$block findBTerm scan_in\[$chain\]] getNet]
    set tail [$block findBTerm scan_out\[$chain\]]
    foreach iterm [[$tail getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    lappend tails $tail
}
stitch_scan_chains $heads $tails 1 {u_lane.u_lane_clock_mux.*}

# Each scan_in drives its chain through a delay cell. Sign-off times the
# input's hold at the fast corner from a reference register that the flow
# doesn't choose, and read it up to 0.28 ns worse than the flow did, while
# these paths have over 0.6 ns of setup to spare.
# Their names carry the chain number without brackets: sign-off's parasitics
# lookup did not find an instance named after a bus bit.
for {set chain 0} {$chain < 10} {incr chain} {
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [lindex $heads $chain] \
        -buffer_name scan_in_${chain}_delay -net_name scan_in_${chain}_delayed]
    set_dont_touch $delay
}

# Electrical repair
# -case_ports builds a tree for scan_en and test_mode, which reach every
# scan flop and clock mux.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair before the clock tree
repair_timing -setup -setup_margin 0.05

detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 3 > $build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/3_place_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $build/reports/3_place_setup_ends.rpt

save_stage 3_place
