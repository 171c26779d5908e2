# Chip top evcat_chip: pad ring, top logic and the four hardened partitions
include = "signoff/chip.limits.toml"
design = "designs/chip.json"
patience = 3

[files]
synth = "build/chip/1_synth.v"
def = "build/chip/final.def"
gds = "build/chip/final.gds"

[[macro]]
name = "evcat_quad"
lef = "build/quad/views/evcat_quad.lef"
gds = "build/quad/final.gds"
lib = { slow = "build/quad/views/evcat_quad_slow.lib", typical = "build/quad/views/evcat_quad_typ.lib", fast = "build/quad/views/evcat_quad_fast.lib" }
report = "build/signoff/quad/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top scan segment is stitched in the layout flow between the last partition and the scan_out pads"

[power]
workload = "test=workload"
