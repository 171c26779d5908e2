# Via resistance
# The platform's RC settings give Via1 to TopVia2 a tenth of the kit's
# resistance (2 ohms for Via1, against 20), and the extractor takes the
# database's value, so long nets came out with about a quarter of the
# resistance that sign-off extracts. Every cut layer gets its resistance
# from the kit's technology LEF again, for the estimates and the extraction.
proc kit_via_resistance {} {
    set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
    set handle [open $lef]
    set layer ""
    set cut 0
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr count
        } elseif {[regexp {^END\s} $line]} {
            set cut 0
        }
    }
    close $handle
    if {$count == 0} {
        error "no cut layer resistance found in $lef"
    }
}
