R1: first synthesis at full size
================================

Commit 8ca0e91, both levels synthesized from the full RTL with the
project's synthesis script, slow corner, registers kept.

==============  ===========  =========  ================  ===========  ======================
Level           Cells        Registers  Area (um2)        With scan    Plan
==============  ===========  =========  ================  ===========  ======================
``evcat_quad``  34,760       4,440      501,945           566,334      about 25,000 cells
``evcat_chip``  32,667       5,735      528,478           611,694      about 18,000 cells
==============  ===========  =========  ================  ===========  ======================

The top's figure is its own logic, with the four partitions as hardened
blocks.

ENGINES
-------

With two engines the partition is 34,760 cells, 39% over the plan. The two
event-math pipelines take 8,649 and 8,707 cells and their patch registers
4,451 and 4,428, so one engine would give about 21,700 cells. That is nearer
to 25,000, but one engine admits one event every 16 cycles, and the
specification requires one every 8 (the partition benches' goal
``bench_cycles_per_event`` of at most 8). Cutting the rate would cut the
function, so ENGINES stays at 2 and the size stays open.

The cause is the arithmetic: every one of the 56 pixels that the circles and
the 5 x 5 use gets its own age test (two 15-bit comparisons) in one
pipeline stage, about 6,000 cells an engine, and the two plane sums take
another 3,200. A design that tests the pixels as their words arrive from the
banks, four at a time, would need about a quarter of the comparators; it is
listed as an open improvement, not built.

The top is 1.8 times its plan. The tracker's 64 parallel key units and 512
key registers take 17,656 cells, the host receiver about 5,400 (784 of its
registers are the request FIFO), and the four merge queues 896 flops.

What this run did not check: timing beyond synthesis's own estimate, and
scan (swapped in at the floorplan stage).
