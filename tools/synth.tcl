# Synthesis of one level on the IHP SG13G2 cells at the slow corner
#   gatesyn tools/synth.tcl top=NAME out=NETLIST sdc=FILE [stat=FILE] [stages=DIR] [blackbox=NAME] [lib=FILE] RTL...

set settings [dict create top "" out "" sdc "" stat "" stages "" blackbox {} lib {}]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        if {![dict exists $settings $key]} { error "unknown setting $key" }
        if {$key in {blackbox lib}} {
            dict lappend settings $key $value
        } else {
            dict set settings $key $value
        }
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {[dict get $settings $key] eq ""} { error "$key= is required" }
}

set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Libraries
# The standard cells come first because the first library sets the units.
# Pads, fillers and scan flops are barred: pads are only instantiated, and
# scan flops are swapped in after the floorplan. The SRAM views come last.
set barred {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
    sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
}
read_liberty -dont_use $barred $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty -dont_use $barred $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach view [dict get $settings lib] {
    read_liberty $view
}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Wires from the technology
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Registers as written
# The RTL checks pair registers by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
foreach module [dict get $settings blackbox] {
    read_rtl -blackbox $module
}
read_rtl -top [dict get $settings top] $sources
link_design

# Instantiated clock cells and pads stay as placed
set protected [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2}]
if {[llength $protected]} {
    set_dont_touch $protected
}
puts "protected cells: [llength $protected]"

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

if {[dict get $settings stages] ne ""} {
    synthesize -effort high -stages [dict get $settings stages]
} else {
    synthesize -effort high
}

report_results
if {[dict get $settings stat] ne ""} {
    report_cell_usage -flat > [dict get $settings stat]
}
write_netlist [dict get $settings out]
