# Flat session of the chip with its four partitions, one corner and mode
#   CORNER=slow|typ|fast MODE=func|shift VIEWS=build/scripts/views

set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions {u_quad0 u_quad1 u_quad2 u_quad3}

set failures 0

proc report {ok item figure} {
    global failures
    if {$ok eq "info"} {
        set word INFO
    } elseif {$ok} {
        set word PASS
    } else {
        set word FAIL
        incr failures
    }
    puts [format "%-4s  %-40s %s" $word $item $figure]
}

proc finish {name} {
    global failures
    if {$failures} {
        puts "$name: $failures failed"
        exit 1
    }
    puts "$name: all passed"
    exit 0
}

proc fail_input {name message} {
    report 0 input $message
    finish $name
}

# Views of both levels
foreach level {quad chip} {
    set file $views/$level/source.tcl
    if {![file readable $file]} {
        fail_input $check_name "$file is missing"
    }
    source $file
    set files [list $view($level,netlist) $view($level,spef,$corner)]
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} {
            fail_input $check_name "$file is missing or empty"
        }
    }
}
set tree [expr {$view(quad,tree) && $view(chip,tree)}]

# Liberty of the corner
set liberty {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
}
lassign [dict get $liberty $corner] cells srams pads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}

# Both netlists, linked through the partition's module
read_verilog $view(chip,netlist)
read_verilog $view(quad,netlist)
if {[catch {link_design evcat_chip} message]} {
    fail_input $check_name "link: $message"
}
foreach instance $partitions {
    if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "evcat_quad"} {
        fail_input $check_name "$instance is not linked to the partition's netlist"
    }
}

read_sdc constraints/chip/$mode.sdc
if {$mode eq "func"} {
    source scripts/flat_timing_crossings.sdc
}
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}

read_spef $view(chip,spef,$corner)
foreach instance $partitions {
    read_spef -path $instance $view(quad,spef,$corner)
}

# Clocks
# Before the clock tree is built the clock nets are unbuffered, and their
# propagated delay means nothing, so clocks stay ideal until both levels
# have a tree.
if {$tree} {
    set_propagated_clock [all_clocks]
}

foreach level {quad chip} {
    puts "$level: $view($level,origin)"
}
puts "corner $corner, mode $mode, clocks [expr {$tree ? {propagated} : {ideal}}]"
