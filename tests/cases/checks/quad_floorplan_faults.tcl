# Bad copies of the placed partition DEF, one fault each
#   tclsh quad_floorplan_faults.tcl PLACED.def OUTPUT_DIR

lassign $argv source output
set channel [open $source]
set text [read $channel]
close $channel
file mkdir $output

proc write_case {name text} {
    global output
    set channel [open $output/$name.def w]
    puts -nonewline $channel $text
    close $channel
}

proc replace_once {text pattern replacement} {
    if {![regsub -- $pattern $text $replacement text]} {
        error "no match for $pattern"
    }
    return $text
}

# A south bank turned to R0 where it stands
write_case turned_bank [replace_once $text \
    {(g_bank\\\[2\\\]\.u_bank\.u_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED \( \d+ \d+ \)) FS} {\1 N}]

# lane_frame moved from the west edge to the east edge at the same height
regexp {DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)} $text -> die_right
write_case moved_pin [replace_once $text \
    {(- lane_frame \+ NET lane_frame[^;]*?\+ PLACED \( )\d+( \d+ \))} "\\1[expr {$die_right - 360}]\\2"]

# The first stitched scan input in the netlist left unconnected
set nets [string first "\nNETS " $text]
set head [string range $text 0 $nets]
set tail [string range $text [expr {$nets + 1}] end]
write_case cut_chain $head[replace_once $tail {\( [^ ()]+ SCD \) } {}]
