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

# Scrubbers beside their banks
# Each scrubber reads its bank's data into a stale test and a pointer
# update of about 5 ns. Left free, the placer drew all four to the
# scheduler at the west end, 900 um from the east banks' data registers.
# A fence for its registers at the middle of its bank's inner edge keeps
# that path local.
set units [$block getDbUnitsPerMicron]
for {set k 0} {$k < 4} {incr k} {
    set bank [[$block findInst "u_surface.g_bank\\\[$k\\\].u_bank.u_sram.u_macro"] getBBox]
    set middle [expr {([$bank xMin] + [$bank xMax]) / 2}]
    if {$k < 2} {
        set top [expr {[$bank yMin] - 12 * $units}]
        set bottom [expr {$top - 40 * $units}]
    } else {
        set bottom [expr {[$bank yMax] + 12 * $units}]
        set top [expr {$bottom + 40 * $units}]
    }
    set region [odb::dbRegion_create $block scrubber_$k]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {$middle - 30 * $units}] $bottom [expr {$middle + 30 * $units}] $top
    set group [odb::dbGroup_create $region scrubber_$k]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_surface\\.u_scheduler\\.g_scrub\\\\?\\\[$k\\\\?\\\]\\.u_scrubber\\." [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "scrubber $k: $count registers fenced"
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
