# Netlist and parasitics of one level for the flat checks
#   LEVEL=quad|chip OUT=build/scripts/views/LEVEL

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# Latest layout stage
# Stages are ordered by their number, final last, and stages of one number
# by their time. A stage older than the one before it is left from an
# earlier run and is skipped. Scan, grid and floorplan databases hold no
# placement worth timing.
proc stage_rank {name} {
    if {[string match final* $name]} {
        return 99
    }
    if {[regexp {^(\d+)_} $name -> major]} {
        return $major
    }
    return -1
}

set stages {}
foreach file [glob -nocomplain build/$level/*.odb] {
    set name [file rootname [file tail $file]]
    lappend stages [list [stage_rank $name] [file mtime $file] $name]
}
set stage ""
set best {-1 0}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $stages]] {
    lassign $entry rank time name
    if {$rank >= 3 && $time >= [lindex $best 1]} {
        set best [list $rank $time]
        set stage $name
    }
}
if {$stage eq ""} {
    puts "FAIL  $level views: no placed database under build/$level"
    exit 1
}
set database build/$level/$stage.odb
set tree [expr {[lindex $best 0] >= 4}]
set routed [expr {[lindex $best 0] >= 6 || [regexp {route|eco|final} $stage]}]

# Extraction by the sign-off command
# Its netlist and SPEF are taken when they are newer than the flow's last
# database, so that a later layout is never timed with old parasitics.
set signoff_dir build/signoff/$level
set signoff_netlist $signoff_dir/layout/final.v
set signoff_spef {}
foreach corner {slow typ fast} {
    set match [lsort [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]]
    if {[llength $match]} {
        dict set signoff_spef $corner [lindex $match 0]
    }
}
set use_signoff [expr {[file exists $signoff_netlist] && [dict size $signoff_spef] == 3
    && [file mtime $signoff_netlist] >= [file mtime $database]}]

set source_file [open $out/source.tcl w]
puts $source_file [list set view($level,database) $database]
if {$use_signoff} {
    puts $source_file [list set view($level,netlist) $signoff_netlist]
    foreach corner {slow typ fast} {
        puts $source_file [list set view($level,spef,$corner) [dict get $signoff_spef $corner]]
    }
    puts $source_file [list set view($level,tree) 1]
    puts $source_file [list set view($level,origin) "$signoff_dir: sign-off netlist and extracted parasitics"]
    close $source_file
    puts "$level: sign-off extraction in $signoff_dir"
    exit 0
}

# Netlist and parasitics from the flow's database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$level eq "chip"} {
    read_liberty build/quad/views/evcat_quad_slow.lib
}
read_db $database
source $platform/setRC.tcl
source layout/common/vias.tcl
kit_via_resistance
set spef $out/$level.spef
set spefs [dict create slow $spef typ $spef fast $spef]
if {$routed} {
    # As the flow's own extraction: routed nets only, and the capacitance
    # scaled per corner as sign-off scales it
    source layout/common/kit.tcl
    write_routed_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        dict set spefs $corner $out/${level}_$corner.spef
        set file [open [dict get $spefs $corner] w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $file
    }
    set parasitics "extracted from the routed database"
} else {
    estimate_parasitics -placement -spef_file $spef
    set parasitics "estimated from placement"
}
write_verilog $out/$level.v

puts $source_file [list set view($level,netlist) $out/$level.v]
foreach corner {slow typ fast} {
    puts $source_file [list set view($level,spef,$corner) [dict get $spefs $corner]]
}
puts $source_file [list set view($level,tree) $tree]
set tree_note [expr {$tree ? "with its clock tree" : "no clock tree yet"}]
puts $source_file [list set view($level,origin) "$database: $parasitics, $tree_note"]
close $source_file
puts "$level: $database, $parasitics, $tree_note"
