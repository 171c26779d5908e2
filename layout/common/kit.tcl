# Kit views and shared settings of every layout stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set build build/$level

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

proc read_kit_liberty {{corner slow}} {
    global kit corners sram_macros level
    lassign [dict get $corners $corner] cells srams pads
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    if {$level eq "chip"} {
        read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
        read_liberty build/quad/views/evcat_quad_$corner.lib
    }
    foreach macro $sram_macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
    }
}

# Reads the previous stage's database with its timing views and constraints
proc open_stage {name} {
    global build level platform dont_use_cells
    read_kit_liberty
    read_db $build/$name.odb
    read_sdc constraints/$level/func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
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

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
