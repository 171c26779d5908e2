# A bad copy of the routed chip for the lockup check's self-test
#   DATABASE=build/chip/6_final.odb OUT=copy.odb FAULT=functional_net|tie_cell|inverter|other_port|undriven|no_latches
#
# The first excepted flop by name gets the fault, and its name is printed
# as the self-test expects it in the check's report.

set ::env(LEVEL) chip
source layout/common/kit.tcl
read_kit_liberty slow
read_db $::env(DATABASE)
read_sdc constraints/chip/func.sdc
set block [ord::get_db_block]

set names [lsort [lmap pin $lockup_scan_inputs { get_full_name $pin }]]
if {![llength $names]} {
    puts stderr "no excepted pins in $::env(DATABASE)"
    exit 1
}
set pin [lindex $lockup_scan_inputs [lsearch -exact [lmap pin $lockup_scan_inputs { get_full_name $pin }] [lindex $names 0]]]
set flop [[sta::sta_to_db_pin $pin] getInst]
set enable [$flop findITerm SCE]
set enable_net [$enable getNet]

proc new_cell {master name} {
    global block flop
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

switch $::env(FAULT) {
    functional_net {
        # SCE on the flop's own output net
        $enable disconnect
        $enable connect [[$flop findITerm Q] getNet]
    }
    tie_cell {
        # SCE from a tie-low cell, which holds the same 0
        set tie [new_cell sg13g2_tielo selftest_tie]
        set net [odb::dbNet_create $block selftest_tie_net]
        [$tie findITerm L_LO] connect $net
        $enable disconnect
        $enable connect $net
    }
    inverter {
        # One inverter between the enable tree and SCE
        set inverter [new_cell sg13g2_inv_1 selftest_inverter]
        set net [odb::dbNet_create $block selftest_inverter_net]
        [$inverter findITerm A] connect $enable_net
        [$inverter findITerm Y] connect $net
        $enable disconnect
        $enable connect $net
    }
    other_port {
        # SCE from the test_mode pad, which the constraints also hold at 0
        $enable disconnect
        $enable connect [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
    }
    undriven {
        # SCE on a net of its own
        $enable disconnect
        $enable connect [odb::dbNet_create $block selftest_undriven_net]
    }
    no_latches {
        # Lockup latches under other names, so that the query finds none
        set count 0
        foreach inst [$block getInsts] {
            if {[string match scan_lockup_* [$inst getName]]} {
                $inst rename selftest_latch_[incr count]
            }
        }
        set flop_note "$count latches renamed"
    }
    default {
        puts stderr "unknown fault $::env(FAULT)"
        exit 1
    }
}

write_db $::env(OUT)
if {![info exists flop_note]} {
    set flop_note "on [string map {\\ {}} [$flop getName]]"
}
puts "fault $::env(FAULT) $flop_note"
