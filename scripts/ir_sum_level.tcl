# Static IR drop of one level by the flow's own analysis, per rail
#   LEVEL=quad|chip VIEWS=build/scripts/views OUT=FILE

set level $::env(LEVEL)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file delete $out

source $::env(VIEWS)/$level/source.tcl
set database $view($level,database)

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
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
source layout/common/vias.tcl
kit_via_resistance
estimate_parasitics -placement

# Every top strap is taken as a source, which suits a partition fed from
# the chip's TopMetal2 above it. For the chip it leaves out the path from
# the pads, so its figure is only a floor until the sign-off run.
set result [open $out w]
foreach net {VDD VSS} {
    sta::redirect_string_begin
    set status [catch {analyze_power_grid -net $net -source_type STRAPS -fed_at_ports} message]
    set text [sta::redirect_string_end]
    if {$status || ![regexp {Percentage drop\s*:\s*([\d.eE+-]+)} $text -> percent]} {
        puts "$level $net: analysis failed: $message"
        continue
    }
    puts $result [list $net $percent "analyze_power_grid on $database, fed at its top straps"]
    puts "$level $net: $percent %"
}
close $result
