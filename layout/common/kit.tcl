# Kit views and shared settings of every layout stage
source layout/common/vias.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$level"}]

# Liberty corners of the cells, SRAMs and pads
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
}
set sram_macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Each plain flop and its scan twin, which has the same pins plus SCD and SCE
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Cells that no repair may choose
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}
if {$level eq "chip"} {
    lappend dont_use_cells sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
}

proc read_kit_lefs {} {
    global kit platform sram_macros level
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    if {$level eq "chip"} {
        read_lef $platform/lef/sg13g2_io.lef
        read_lef $platform/lef/bondpad_70x70.lef
        read_lef build/quad/views/evcat_quad.lef
    }
}

proc read_kit_liberty {{corner slow} {scene ""}} {
    global kit corners sram_macros level
    lassign [dict get $corners $corner] cells srams pads
    set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
    read_liberty {*}$to $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    if {$level eq "chip"} {
        read_liberty {*}$to $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
        read_liberty {*}$to build/quad/views/evcat_quad_$corner.lib
    }
    foreach macro $sram_macros {
        read_liberty {*}$to $kit/sg13g2_sram/lib/${macro}_$srams.lib
    }
}

# Reads the previous stage's database with its timing views and constraints.
# From the clock tree on, both the slow and the fast corner are loaded, so
# that hold is repaired where it binds. With tree set, the constraints are
# read with the tree built, and port delays count from the mean clock arrival.
proc open_stage {name {scenes slow} {tree 0}} {
    global build level platform dont_use_cells
    if {[llength $scenes] > 1} {
        define_corners {*}$scenes
        foreach scene $scenes {
            read_kit_liberty $scene $scene
        }
    } else {
        read_kit_liberty $scenes
    }
    read_db $build/$name.odb
    if {$tree} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/$level/func.sdc
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    kit_via_resistance
    set_dont_use $dont_use_cells
    set_opt_config -keep_port_buffers 1
}


# Electrical repair for both modes. scan_en and test_mode are constant in
# the functional constraints, but sign-off holds their trees to the slew
# and load limits in shift mode too, so they are set free for the repair.
proc repair_design_both_modes {args} {
    set modes [get_ports {test_mode scan_en}]
    unset_case_analysis $modes
    repair_design -case_ports {*}$args
    set_case_analysis 0 $modes
}

# Mean latest arrival of a clock's rising edge at its registers' clock
# pins, leaving out SRAMs and partitions
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# Detailed routing starts only from global routes without overflow and
# with setup within 0.1 ns of met, since the router can mend neither.
proc check_route_entry {} {
    if {![check_routability]} {
        error "the global routes overflow, so the design is not routed"
    }
    set slack [sta::worst_slack -max]
    if {$slack < -0.1} {
        error "setup misses by [format %.3f $slack] ns on the global routes, so the design is not routed"
    }
}

# Parasitics of routed nets only. Nets without wires are left out, as
# sign-off's extraction leaves them, since their only metal is pin shapes
# that the cells' views already count. On each pad's board-facing net the
# extractor makes 1.6 pF of the bond pad's stacked pin layers, against the
# pad's own 0.22 pF.
proc write_routed_spef {file} {
    global platform
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    set nets [get_nets $names]
    if {[llength $nets] != [llength $names]} {
        error "[llength $names] routed nets, but [llength $nets] found by name for the SPEF"
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef -nets $nets $file
}

# Extracted parasitics as sign-off reads them. The kit's rules are
# nominal, and sign-off scales their capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, the spread of the kit's other rules.
proc extract_for_corners {scenes} {
    global build
    set scales {slow 1.12 typ 1.0 fast 0.88}
    write_routed_spef $build/extracted.spef
    set file [open $build/extracted.spef]
    set text [read $file]
    close $file
    foreach scene $scenes {
        set scaled $build/extracted_$scene.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $scene] PF"]
        close $file
        if {[llength $scenes] > 1} {
            read_spef -corner $scene $scaled
        } else {
            read_spef $scaled
        }
    }
}

# Timing and size of a routed stage on extracted wires
proc report_routed_stage {name} {
    global build
    extract_for_corners {slow fast}
    report_design_area
    report_clock_skew -digits 3
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew input_pin} -digits 3 > $build/reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 \
        > $build/reports/${name}_hold.rpt
}

# Hand-off files of a routed level, fillers left out of the netlist
proc write_final_views {} {
    global build
    write_def $build/final.def
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/final.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_* sg13g2_decap_*} $build/final_pg.v
    write_sdc -no_timestamp $build/final.sdc
    write_routed_spef $build/final.spef
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Routing tracks on the cells' grid: 0.48 um across and 0.42 um up, so that
# every pin of a cell lies on a track of Metal1 to Metal5.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The instance name of the one flop that synthesis made of an RTL register
# (NAME$_DFF_ and its reset and enable kinds). Fails unless there is one.
proc register_instance {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$_DFF_" [$inst getName]] == 0} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] flops found ($found)"
    }
    return [lindex $found 0]
}

# Buffers that the repairs strung behind each reset synchronizer's bypass
# mux. Timing repair chains them one behind another on the reset nets,
# which a recovery check then misses; removed, repair_design builds a tree.
proc reset_tree_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *.u_bypass [$inst getName]]} continue
        set pending [list [[$inst findITerm X] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend names [$load getName]
                    lappend pending [[$load findITerm X] getNet]
                }
            }
        }
    }
    return $names
}

# Nets of the reset trees behind each reset synchronizer's bypass mux
proc reset_tree_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *.u_bypass [$inst getName]]} continue
        set pending [list [[$inst findITerm X] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend pending [[$load findITerm X] getNet]
                }
            }
        }
    }
    puts "reset trees: [llength $nets] nets"
    return $nets
}

# Nets from the lane pads to the partitions, which timing repair leaves
# alone at the chip so that the five inputs of a lane keep their spread
proc lane_input_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_pad_lane_data_* [$inst getName]] || [string match u_pad_lane_frame_* [$inst getName]]} {
            lappend nets [[$inst findITerm p2c] getNet]
        }
    }
    if {[llength $nets] != 20} {
        error "found [llength $nets] lane input nets, not 20"
    }
    return $nets
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Puts an antenna diode on a net at a point in microns, held inside the
# core; detailed placement then legalizes it.
proc add_diode {net x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set x [expr {min(max(round($x * $units), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $units), [$core yMin]), [$core yMax] - [$master getHeight])}]
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_diode
    set suffix 0
    while {[$block findInst $name$suffix] ne "NULL"} {
        incr suffix
    }
    set inst [odb::dbInst_create $block $master $name$suffix]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
