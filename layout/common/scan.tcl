# Scan flop swap, shared by both levels

# Replaces every plain flop by its scan twin under the same name. SCE joins
# the scan enable net, and SCD takes the flop's own D until the chains are
# stitched by location after global placement, so the netlist stays
# equivalent meanwhile.
# Flops on the falling edge stay plain. In a chain they would lose a bit or
# race a lockup latch, and in shift they would take scan_en half a cycle
# after the tester drives it.
proc swap_scan_flops {enable} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set falling 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} continue
        if {[on_falling_edge $inst]} {
            incr falling
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name.scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set data [[$inst findITerm D] getNet]
        odb::dbInst_destroy $inst
        $scan rename $name
        [$scan findITerm SCE] connect $enable
        [$scan findITerm SCD] connect $data
        incr swapped
    }
    puts "scan flops: $swapped, left on the falling edge: $falling"
    return $swapped
}

# A flop whose clock pin is driven by an inverter
proc on_falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
