# Scan flop swap, shared by both levels

# Replaces every plain flop by its scan twin under the same name. SCE joins
# the scan enable net, and SCD takes the flop's own D until the chains are
# stitched by location after global placement, so the netlist stays
# equivalent meanwhile.
proc swap_scan_flops {enable} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $scan_twins $plain]} continue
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
    return $swapped
}
