# Limits of the chip top evcat_chip: pad ring, top logic and four hardened partitions.
kind = "block"
kit = "ihp-sg13g2"

# The top's own logic is planned at about 18,000 cells; the ceiling is twice that.
cells = 36000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# The 3% static drop per rail is shared: 2% here, from the pads to the cells and partition pins, 1% inside a partition.
[limits]
ir_drop_pct = 2.0

# Signals up to TopMetal1; power on TopMetal2.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# The chip is filled.
[decks]
density = true

# Functional mode: 3% of each period for setup, 50 ps for hold.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Host output launch clock, core_clk / 2.
[[timing.clock]]
name = ["tx_clk2x"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]
optional = true

# core_clk / 4, forwarded east on port tx_clk.
[[timing.clock]]
name = ["tx_clk*"]
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.768]

# Scan shift: every domain on the core clock pad at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift: a tester drives and strobes every pin with 16 ns of delay, 10 pF on each output.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [16.0, 16.0]
output_ns = [16.0, 16.0]
load_ff = 10000.0

# Sensor lanes: DDR, center-aligned, valid from 3.0 ns before to 3.0 ns after each lane_clk edge at the pins.
[[timing.port]]
name = ["lane_data*", "lane_frame*"]
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true

# Host return lane: valid 10 ns either side of the rising host_clk edge.
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [10.0, 30.0]

# Host data: DDR on the forwarded tx_clk; the host needs 2.5 ns setup and hold at its pins, 10 pF.
[[timing.port]]
name = ["tx_data*", "tx_frame"]
modes = ["func"]
output_ns = [-2.5, 2.5]
both_edges = true
load_ff = 10000.0

# Other outputs see the same board load.
[[timing.port]]
name = ["tx_clk", "scan_out*"]
modes = ["func"]
load_ff = 10000.0

# Sustained rate per partition, measured through the chip's counters.
[[goal]]
figure = "bench_cycles_per_event"
max = 8.0

# Outline of release 1.1: four strips and 30 um channels, the top region at 64%, core ring and pad ring (3,215.20 x 3,120.94 um).
[[goal]]
figure = "die_area_um2"
max = 10050000
