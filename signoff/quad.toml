# Partition evcat_quad, hardened once and placed four times
include = "signoff/quad.limits.toml"
design = "designs/quad.json"

[files]
synth = "build/quad/1_synth.v"
def = "build/quad/final.def"
gds = "build/quad/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/quad/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad/shift.sdc"]

# Chains are stitched in the layout flow; the RTL only declares the ports.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and after global placement"

[power]
workload = "test=workload"
