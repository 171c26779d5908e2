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

# Partition port budgets. The lanes take the chip's 3.0 to 7.0 ns window as
# it reaches the partition pins through the pads with slow board edges, data
# against lane_clk at the pins (make lane-window). Registered ports get 3.8 ns
# of the cycle from the mean clock arrival at the registers.
[[timing.port]]
name = ["lane_data*", "lane_frame"]
modes = ["func"]
input_ns = [1.4, 8.6]
both_edges = true
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["stat_rdata*", "evt_*", "scan_out*"]
modes = ["func"]
output_ns = [-0.2, 3.8]
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [16.0, 24.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 15.0]
load_ff = 20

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

# In shift the tester reaches the partition through the chip's pads: inputs
# settle 16 ns after the edge, outputs are taken 15 ns before the next one.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [16.0, 17.0]
output_ns = [0.0, 15.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Lockup latches end each scan segment and mark each change of clock tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches added by the layout flow's chain stitching"

# AGE_LIMIT and FRESH_WINDOW are 14-bit registers behind a 16-bit write port.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]"]
reason = "no partition register has bits 14 and 15; the write port is 16 bits wide for the chip's register map"

# Lane FIFO pointers and the lane's drop and gap counts cross as Gray codes
# through two-stage synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane.u_read.read_gray", "u_lane.u_write.drop_gray", "u_lane.u_write.gap_gray", "u_lane.u_write.write_gray"]
reason = "Gray-coded FIFO pointers and counts, one bit changes per step"

# The lane reset bit reaches the lane side as a synchronous clear.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane.lane_reset_held"]
reason = "a level held for at least 32 core cycles, taken into the lane domain by a two-stage synchronizer"

# The pad reset and the write side's up flag release their domains through
# reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_lane.u_write.side_up"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in the receiving domain"

# The read side's hold case while the lane side's up flag has not yet
# dropped after a lane reset: a lane reset of the interface's 32-cycle
# minimum always outlasts that flag's crossing, and only a one-cycle reset,
# outside the interface, reaches this branch (tried in the bench).
[[coverage.exclude]]
module = "evcat_lane_read"
text = ["end else if (seen_down) begin"]
reason = "reached only by a lane reset shorter than the interface's 32-cycle minimum"
