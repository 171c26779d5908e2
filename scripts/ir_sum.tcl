# Static IR drop summed over the partition and the chip, per rail
#   tclsh scripts/ir_sum.tcl ESTIMATES_DIR [SIGNOFF_DIR]

package require json

lassign $argv estimates signoff_dir
if {$signoff_dir eq ""} {
    set signoff_dir build/signoff
}
set limit 3.0
set rails {VDD VSS}
set failures 0

proc report {ok item figure} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

# Drops of one level from the sign-off report
# Items of the ir check that name a rail give its drop; otherwise the
# check's worst drop stands for every rail.
proc signoff_drops {file} {
    global rails
    set handle [open $file]
    set report [json::json2dict [read $handle]]
    close $handle
    if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail}} {
        return {}
    }
    set ir [dict get $report checks ir]
    set drops {}
    foreach item [dict get $ir items] {
        foreach rail $rails {
            if {[string match -nocase *$rail* [dict get $item name]]
                && [regexp {([\d.]+)\s*%} [dict get $item text] -> percent]} {
                dict set drops $rail $percent
            }
        }
    }
    foreach rail $rails {
        if {![dict exists $drops $rail] && [dict exists $ir figures ir_drop_pct]} {
            dict set drops $rail [dict get $ir figures ir_drop_pct]
        }
    }
    return $drops
}

# Drops by level and rail, with their origin
foreach level {quad chip} {
    set report_file $signoff_dir/$level/report.json
    set estimate_file $estimates/$level.txt
    set drops {}
    if {[file readable $report_file]} {
        if {[catch {signoff_drops $report_file} drops]} {
            report 0 "$level input" "$report_file: $drops"
            set drops {}
        }
        foreach rail [dict keys $drops] {
            dict set origin $level $rail "sign-off, $report_file"
        }
    }
    if {[dict size $drops] < [llength $rails] && [file readable $estimate_file]} {
        set handle [open $estimate_file]
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 3 && ![dict exists $drops [lindex $line 0]]} {
                lassign $line rail percent note
                dict set drops $rail $percent
                dict set origin $level $rail "estimate, $note"
            }
        }
        close $handle
    }
    dict set levels $level $drops
}

foreach rail $rails {
    set total 0.0
    set parts {}
    set missing {}
    foreach level {quad chip} {
        set drops [dict get $levels $level]
        if {![dict exists $drops $rail]} {
            lappend missing $level
            continue
        }
        set percent [dict get $drops $rail]
        set total [expr {$total + $percent}]
        lappend parts [format "%s %.2f%%" $level $percent]
        puts "      $rail $level: [dict get $origin $level $rail]"
    }
    if {[llength $missing]} {
        report 0 $rail "no figure for [join $missing { and }]"
        continue
    }
    report [expr {$total <= $limit}] $rail [format "%s, sum %.2f%% (limit %.1f%%)" [join $parts " + "] $total $limit]
}

if {$failures} {
    puts "ir sum: $failures failed"
    exit 1
}
puts "ir sum: all passed"
