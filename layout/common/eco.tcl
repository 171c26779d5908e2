# Timing and electrical repair on the routed database of a level
source layout/common/kit.tcl

open_stage 5_route {slow fast} 1
set block [ord::get_db_block]

# The pins and places of every net, to find those that the repair touches
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]
        }
        dict set shapes [$net getName] $pins
    }
    return $shapes
}

# Repair
# The margins on slew and load cover the routes that the repair changes.
# Hold cells chosen on estimated wires come out too slow on the routed
# ones, so setup goes first. At the chip, timing repair leaves alone the
# reset trees built after placement (it strung 822 buffers along them and
# left a recovery check at -0.83 ns) and the lane inputs, as on the global
# routes (grt.tcl). Both levels take a second round on the first one's
# wires: at the chip the first left setup at -0.10 ns and a second met it,
# and on the 1.1 partition the first aimed at +0.02 ns and its new routes
# came out at -0.16 ns (a reduction unit's fresh output across the engine).
set rounds 2

for {set round 1} {$round <= $rounds} {incr round} {
    extract_for_corners {slow fast}
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    remove_fillers
    set before [net_shapes]
    global_route -start_incremental
    repair_design_both_modes -cap_margin 15 -slew_margin 15
    set held {}
    if {$::env(LEVEL) eq "chip"} {
        set held [concat [reset_tree_nets] [lane_input_nets]]
        foreach net $held {
            $net setDoNotTouch 1
        }
    }
    repair_timing -setup -setup_margin 0.1
    repair_timing -hold -hold_margin 0.1
    foreach net $held {
        $net setDoNotTouch 0
    }
    detailed_placement
    check_placement

    # Wires of the nets whose pins changed or moved are taken out, so that the
    # router lays them again from the new guides.
    set touched 0
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets touched"
    global_route -end_incremental

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1
    check_antennas -report_file $build/reports/5_eco_antennas.rpt
    check_wiring
}

save_stage 5_eco
report_routed_stage 5_eco
