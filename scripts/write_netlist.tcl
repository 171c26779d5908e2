# Copy of a netlist, from a layout database or a Verilog file, less some ports
#   LEVEL=quad|chip INPUT=build/LEVEL/STAGE.odb|NETLIST.v|last OUT=FILE DROP="scan_out*" [HOLD="scan_en"]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$::env(LEVEL) eq "chip"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef build/quad/views/evcat_quad.lef
}
# Last netlist of the flow
# Stages rank by their number, with final.v after them all, and stages of
# one number by their time. A stage older than the one before it is left
# from an earlier run and is skipped.
proc last_netlist {level} {
    set stages {}
    foreach file [glob -nocomplain build/$level/*.odb build/$level/final.v] {
        set name [file tail $file]
        if {$name eq "final.v"} {
            set rank 99
        } elseif {![regexp {^(\d+)_} $name -> rank]} {
            continue
        }
        lappend stages [list [scan $rank %d] [file mtime $file] $file]
    }
    set last ""
    set newest 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $stages]] {
        lassign $entry rank time file
        if {$time >= $newest} {
            set newest $time
            set last $file
        }
    }
    if {$last eq ""} {
        error "no layout netlist in build/$level"
    }
    return $last
}

set input $::env(INPUT)
if {$input eq "last"} {
    set input [last_netlist $::env(LEVEL)]
}
puts "netlist from $input"
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_verilog $input
    link_design [dict get {quad evcat_quad chip evcat_chip} $::env(LEVEL)]
}

# Dropped ports
# The nets stay and become internal wires, so their drivers are kept. A
# port's pad goes with it, since a pad's input counts as an output too.
set block [ord::get_db_block]
set dropped 0
set pads 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(DROP) {
        if {[string match $pattern [$bterm getName]]} {
            set net [$bterm getNet]
            odb::dbBTerm_destroy $bterm
            incr dropped
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                        incr pads
                    }
                }
            }
            break
        }
    }
}
puts "ports dropped: $dropped, with $pads pads"

# Held inputs
# The equivalence check treats a pad as a box, so a value held at a port
# would stop at its pad. The pad of each held input leaves the copy and its
# loads take the port's net, which is what the pad passes on.
set bypassed 0
if {[info exists ::env(HOLD)]} {
    foreach name $::env(HOLD) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "no port $name to hold"
        }
        set port_net [$bterm getNet]
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
            set core_net [[$inst findITerm p2c] getNet]
            odb::dbInst_destroy $inst
            incr bypassed
            if {$core_net eq "NULL"} continue
            foreach load [$core_net getITerms] {
                $load disconnect
                $load connect $port_net
            }
            odb::dbNet_destroy $core_net
        }
    }
}
puts "held inputs past their pads: $bypassed"

# Bond pads
# They are drawn cells with no function and no timing view, and their pin
# sits on the port's net, so they leave the copy too.
set bond_pads 0
foreach inst [$block getInsts] {
    if {[string match bondpad* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr bond_pads
    }
}
puts "bond pads dropped: $bond_pads"

write_verilog $::env(OUT)
