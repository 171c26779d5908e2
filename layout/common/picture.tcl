# Layout picture of a placed level, read from its DEF
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] {
    read_lef $lef
}
if {$::env(LEVEL) eq "chip"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef build/quad/views/evcat_quad.lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# WIDTH gives the picture's width in pixels (2400 unless set)
set width 2400
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)
