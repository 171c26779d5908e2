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

# The pad cells' timing views join the kit's cells at every corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The scan pins keep the tester's 16 ns in the functional mode too, where
# scan_en holds the chains still.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [16.0, 16.0]

# Board-side drivers of every input pad
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The output pads drive the 10 pF board load that the limits give. Their
# Liberty limits stop at 0.7 to 2.6 pF while their tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_data_*/pad", "u_pad_tx_frame/pad", "u_pad_scan_out_*/pad"]
reason = "board load of 10 pF from the specification, inside the pad tables' range"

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
