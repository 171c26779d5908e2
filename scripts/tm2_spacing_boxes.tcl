# TopMetal2 shapes of the chip's latest database, one box a line in microns
#   VIEWS=build/scripts/views OUT=FILE

source $::env(VIEWS)/chip/source.tcl
set database $view(chip,database)
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

set out [open $::env(OUT) w]
puts $out "# $database"
set count 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            puts $out [format "%.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / double($units)}] \
                [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
                [expr {[$box yMax] / double($units)}] [$net getName]]
            incr count
        }
    }
}
close $out
puts "TopMetal2 special wires: $count from $database"
