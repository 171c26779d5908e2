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

# The kit's bond pad, one over each pad cell: metal only, so its timing view
# has one pin and no arcs, and its model no function.
[[macro]]
name = "bondpad_70x70"
lib = { slow = "layout/chip/views/bondpad_70x70.lib", typical = "layout/chip/views/bondpad_70x70.lib", fast = "layout/chip/views/bondpad_70x70.lib" }
model = ["tb/scan/bondpad_70x70.v"]

# The kit's I/O cells of the pad ring. Their LEF and GDS hold every cell of
# the ring (corners, fillers, signal and supply pads).
[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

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

# Board-side drivers of every input pad: the slow sender, 1.5 to 2 ns edges
# at the slow corner. make board-edge times the fast one on the same layout.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_1"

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

# Lockup latches end the top's scan segments where a chain changes clock tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches added by the layout flow's chain stitching"

# Crossings between the host receiver's two domains: Gray-coded FIFO
# pointers and malformed-packet counts (one bit changes per step), and the
# break's reset request and acknowledge, which are levels held until the
# other side answers.
[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.u_fifo.write_gray", "u_host_rx.u_read.read_gray", "u_host_rx.u_count.g_cause[*].code", "u_host_rx.u_fifo.reset_request", "u_host_rx.u_read.reset_ack"]
reason = "Gray-coded FIFO pointers and counts, and the break's request and acknowledge levels, each through a two-stage synchronizer"

# The FIFO's words are read on the core side only at entries that the
# synchronized write pointer has passed, so they are stable when read.
[[crossing]]
scheme = "qualified"
from = ["u_host_rx.u_fifo.store"]
reason = "host FIFO words, read only below the synchronized Gray write pointer"

# In the functional mode scan_en is 0 and the tester holds the scan inputs,
# so no register captures them; the constraints keep their hold checks
# and drop setup.
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs, unused while scan_en is 0 in the functional mode"

# Each partition takes the raw rst_n and releases each of its domains through
# its own reset synchronizers, which the partition's own run checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_quad*.rst_n"]
modes = ["func"]
reason = "the partitions' reset synchronizers, checked by the partition's own crossings run"

# The pad reset releases each top domain through a two-stage reset
# synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in the receiving domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top scan segment is stitched in the layout flow between the last partition and the scan_out pads"

# The partitions are hardened blocks whose own sign-off runs its mutants on
# the same RTL, and the levels check ties this run to that report, so the
# chip's mutants are drawn from the top's own logic.
[[mutants.keep]]
module = "evcat_quad"
reason = "hardened partition with its own mutants run on the same RTL, tied to this run by the levels check"

[power]
workload = "test=workload"
