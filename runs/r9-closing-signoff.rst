R9: both levels signed off from a clean checkout
================================================

Commit 5f55b2c, cloned afresh, with an empty ``build/``. ``make signoff
SIGNOFF_FLAGS='-j 8 --record'`` built both levels from the RTL to GDS, ran
the sign-off command at the partition and then at the chip, and then every
check of the project's own with its self-test, in 116 minutes of wall time
(the chip's sign-off 71 minutes, its DRC 4,479 s of it). The layout it
built is byte for byte the one that the working tree had built, and the
flow's runs repeat at four threads.

Both levels ended **SIGNOFF PASS**: the partition with 29 checks passed,
the chip with 30. Of the project's own checks all passed but one, the skew
report's self-test: its bad input, eight times the capacitance of one lane
net, moved lane 1's spread to 0.564 ns only, because that net no longer
carries delay cells. The self-test now scales the net by 25 (f12a712); on
the same build it then fails the report on lane 1 alone (1.499 ns), and
``make own-checks`` at f12a712 passed in full.

What changed since R7 and R8
----------------------------

The chip's mutants did not build in the simulator (BLKANDNBLK on
``u_tracker.stage2_keys`` in the mutants check's flattened file). The cause
was the RTL's own: loop indices declared once per module and assigned in
several processes (tracker ``i``, merge ``n`` and ``k``, registers ``n``,
the partition scheduler's ``e`` and ``b``), and static functions called
from several processes. Read as the mutants check reads the RTL, that gave
530 multiply driven bits, and after optimization one selection of the key
tree aliased the stage-2 key register. Each process now declares its own
index and the functions are automatic (803f84e). Synthesis gave
byte-identical netlists at both levels. The partition is a hardened block
with its own mutants run, so the chip draws its 50 mutants from the top's
own logic (``[[mutants.keep]]`` on ``evcat_quad``). Three new bench runs
(c3e51ae) answer five of the eight survivors of the first draw.

The flow's extraction put 1.6 pF of phantom load on every pad's
board-facing net, made of the bond pad's stacked pin layers; sign-off's
extraction leaves those nets out and times the pad's own 0.22 pF. The flow
now writes the parasitics of routed nets only (dd36000). That took the
lane clocks' slow insertion on the flow's extraction from 3.505 to 2.04 ns,
and it took away what had kept the lane inputs balanced: without the late
pad edges, the routed repair no longer resized two delay cells that hold
repair on the global routes had put on ``lane_data[5]``, and lane 1's
spread rose to 1.21 ns. Those nets have over 1.7 ns of hold slack at both
corners, so timing repair now leaves the 20 lane input nets alone.

The host FIFO's pending-break branch was taken out (6a039bd): ``make
formal`` proves that no break can start during the release at the
interface's clock rates, and sees the same proof fail when the break is cut
to 4 cycles. The chip was synthesized and laid out again with it.

=============================================  ===============  ===============
Figure                                         R7/R8 (98e21d9)  R9 (5f55b2c)
=============================================  ===============  ===============
Verdict, partition / chip                      PASS / OPEN      PASS / PASS
Chip setup slack, func slow                    +0.111 ns        +0.233 ns
Chip hold slack, worst corner and mode         +0.118 ns        +0.035 ns
Lane clock insertion, slow, flow's extraction  3.505 ns         2.04 ns
Lane clock insertion, slow, sign-off's         2.01 ns          2.057 ns
Lane input spread, worst lane, slow            0.665 ns         0.106 ns
Host output spread, slow                       0.871 ns         0.557 ns
Chip coverage, lines / branches                98.5% / 97.7%    98.8% / 98.1%
Chip mutants, all / control                    not built        90% / 90%
Partition coverage, lines / branches           100% / 99.6%     100% / 100%
Chip static drop, VDD / VSS                    1.20% / 1.27%    1.21% / 1.28%
Chip power, workload, typical                  342.5 mW         343.1 mW
Chip cell area                                 678,736 um2      672,914 um2
Chip cells, synthesized / placed               32,585 / 39,327  32,745 / 39,012
Die                                            3,425.44 wide    3,425.92 wide
=============================================  ===============  ===============

The chip's hold figure is in shift mode at the fast corner, on the host
receiver's count synchronizer; in R7 it was 0.118 ns on another path. The
R7/R8 clock figures are the project's own checks on that layout.

Worst setup paths of the flat chip
----------------------------------

``make flat-timing`` times both levels as one design on the sign-off
command's netlists and parasitics. The ten worst endpoints at the slow
corner in ``func`` (``build/scripts/flat_timing/worst_setup_func_slow.txt``):

======  ========================================================================  ==================================
Slack   Path                                                                      Stage
======  ========================================================================  ==================================
0.132   ``u_tracker.track_y[45][5]`` to ``stage1_keys[361]``                      tracker stage 1, match key
0.136   ``u_quad0/u_surface.g_bank[2].u_bank.data_event`` to engine 1's patch     partition, patch load
0.136   the same path in ``u_quad3``                                              partition, patch load
0.136   the same path in ``u_quad2``                                              partition, patch load
0.136   the same path in ``u_quad1``                                              partition, patch load
0.163   ``u_tracker.track_y[45][5]`` to ``stage1_keys[363]``                      tracker stage 1, match key
0.169   ``u_tracker.track_y[45][5]`` to ``stage1_keys[364]``                      tracker stage 1, match key
0.172   ``u_tracker.track_y[45][5]`` to ``stage1_keys[366]``                      tracker stage 1, match key
0.173   ``u_tracker.track_y[45][5]`` to ``stage1_keys[365]``                      tracker stage 1, match key
0.191   ``u_tracker.track_y[45][5]`` to ``stage1_keys[360]``                      tracker stage 1, match key
======  ========================================================================  ==================================

The tracker's paths are one cycle of ``match_key`` for track 45: the 7-bit
difference of the y positions, the absolute value chosen by its borrow,
the sum with the x distance and the compare with the radius, 16 cells deep.
Their cause is the start: ``track_y[45][5]`` drives 0.31 pF (its key unit,
the moved-track compare and the record mux lie across the top region), which
costs 0.99 ns at its output with a 0.98 ns edge. The partition's paths run
from a bank's registered event flag through a select tree of four buffer
levels (fanout 8 each) into the patch registers' load muxes of engine 1, in
the cycles where read data is aligned into the patch. The partition's own
run gives that path +0.281 ns; in the flat chip its clock comes through the
top's tree, and why the slack is 0.145 ns lower there was not analysed.

Excerpts
--------

The partition::

    PASS  drc          3 of 3 items passed, 1470 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The chip::

    PASS  slack        42 of 42 items passed, 1840 s
    PASS  mutants      3 of 3 items passed, 2633 s
    PASS  lvs          27 of 27 items passed, 2663 s
    PASS  drc          3 of 3 items passed, 4479 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks (excerpt)::

    PASS  lane_clk0 insertion slow                 2.056 ns (limit 3.5)
    PASS  host_clk insertion slow                  1.741 ns (limit 3.5)
    PASS  core_clk insertion slow                  2.925 ns (limit 6.0)
    PASS  lane 1 spread slow                       0.106 ns (limit 1.0)
    PASS  host outputs max slow                    0.557 ns (limit 1.0) from tx_data[2] to tx_clk, 10 of 10 pins
    PASS  setup func slow                          WNS 0.132 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  hold shift fast                          WNS 0.007 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  VDD          quad 0.11% + chip 1.21%, sum 1.32% (limit 3.0%)
    PASS  VSS          quad 0.08% + chip 1.28%, sum 1.36% (limit 3.0%)
    PASS  TopMetal2 spacing      closest 5.000 um (limit 5.0), 0 places under
    PASS  host_rx_fifo rates: no break starts during the release, proved
    FAIL  skew report did not fail on lane 1 alone        (self-test, fixed in f12a712)

What was not run or stays weak
------------------------------

The chip's surviving mutants (five, within the bars) were argued, not
proved; the README lists them. Sign-off's gate-level runs reach the
partitions' scan chains only as RTL, so the scan-noise run covers the
chains in ``make scan-noise`` alone. Flat hold in shift mode at the fast
corner is 7 ps on the project's own check (35 ps at the chip level in
sign-off). A slower board edge (``sg13g2_buf_1`` at every input, 1.6 to
2.0 ns at the pad) was laid out once on the way here and missed setup by
0.085 ns in the tracker's stage 1 after the routed repair; the design was
closed at the faster board edge that the specification now states.
