# Limits of the partition evcat_quad, placed four times (one per sensor lane).
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 25,000 cells; the ceiling is twice that.
cells = 50000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# The 3% static drop per rail is shared: 1% inside the partition, 2% above it.
[limits]
ir_drop_pct = 1.0

# Signals on Metal1 to Metal5; the grid on TopMetal1.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: 156.25 MHz core, 50 MHz lane clock; 3% of each period for setup, 50 ps for hold.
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

# Scan shift: every domain on the core clock pad at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sustained rate: one event per 8 core cycles; fixed latency of at most 20 core cycles.
[[goal]]
figure = "bench_cycles_per_event"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

# Outline of release 1.1: the strip at 1:3.7 and 65% utilization of the recovered cells with scan (2,043.36 x 563.22 um).
[[goal]]
figure = "die_area_um2"
max = 1155000
