R5 and R6: the chip's first whole sign-off, and a partial rerun
===============================================================

R5: whole run
-------------

Layout commit 2fefa67 (chip), with the partition of R4.
``signoff run signoff/chip.toml --record`` ran every check on the routed and
filled chip in 52 minutes of wall time. It ended **SIGNOFF FAIL**: 22 checks
passed, six failed and two stayed open under the pending list.

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Setup slack, func slow                 +0.063 ns (tracker SRAM read data)
Hold slack, worst (shift fast)         +0.077 ns
Setup slack, shift slow                +13.645 ns
Port clock skew, host_clk / tx_clk2x   0.055 / 0.065 ns (slow)
Port clock skew, shift core_clk        0.146 ns (at most 1.2)
Clock-pin slew, typical                61 ps (at most 150)
Power, workload at typical             342.3 mW (partitions 292.1, pads 6.7)
Static IR drop, VDD                    2.54% (at most 2): failed
Coverage (chip RTL)                    lines 98.5% (1,433 of 1,455), branches 97.5%
Synthesized top cells                  32,585
Cell area, core, die                   684,227 um2; 7.106 mm2; 11.467 mm2
=====================================  =============================================

What failed, and what was done:

- ``gatesim``: every run failed at start-up, on a partition assertion that
  sampled random register values before the reset had acted (the registers'
  asynchronous resets act on an edge in simulation). The bench now lets
  ``rst_n`` fall at 1 ns, and the lane pointer assertion is off while the lane
  side's raw reset is active (commits 5853dc1, c844c7e). Checked in R6.
- ``crossings``: the scan chain ran from the first stage of
  ``u_clocks.u_tx_toggle_reset`` into a lockup latch. The chip's stitching now
  places every first stage before its second (c844c7e). R6 shows one case
  left; it stays pending.
- ``routing`` and ``lvs``: one VDD-VSS short on TopMetal2 at the west edge,
  where a strap from the west VDD pad met a VSS strap. The east and west pad
  straps were taken out (dcc85f3). R6's routing check passes; LVS has not
  run again.
- ``ir``: 2.54% on VDD. Pending.
- ``drc`` (open under the pending row): Metal2 global density 31.5%, 14
  windows of Metal2 under 25%, Activ global density, slits for the 60 um
  pad straps, and, from our own metal fill, 9,300 filler width, spacing and
  grid markers. Our metal fill is out again (the commit after dcc85f3), and
  the Activ fill keeps 60 um from the die edge; the deck has not run again.
- ``levels``: the partition's report was older than a change to
  ``rtl/quad/evcat_lane.v`` (an assertion only); the partition's sign-off ran
  again at that RTL.
- ``mutants`` (open, tool): the mutated chip netlist still does not build in
  the simulator.

Excerpt of the run's summary lines::

    PASS  slack        42 of 42 items passed, 127 s
    FAIL  crossings    8 of 9 items passed, 133 s
    FAIL  gatesim      0 of 12 items passed, 550 s
    PASS  power        8 of 8 items passed, 1066 s
    FAIL  routing      5 of 6 items passed, 1115 s
    FAIL  ir           1 of 2 items passed, 1139 s
    FAIL  lvs          26 of 27 items passed, 1837 s
    OPEN  drc          3 of 22 items passed, 3120 s
    SIGNOFF FAIL chip (not signed off): 22 passed; failed: gatesim, crossings, routing, ir, lvs, levels; open: mutants, drc; not applicable: frozen, rebuilt, faults, record

R6: partial rerun
-----------------

Commit dcc85f3, with the fixes above except the fill, which needs the GDS.
``signoff run signoff/chip.toml --only function,logic,timing,layout`` ran in
9 minutes. Gate simulation now passes all 12 runs, routing passes, setup
slack is +0.124 ns and hold +0.093 ns. Two items fail, both pending:
``crossings`` (the first stage of ``u_host_rx.u_host_reset`` feeds a lockup
latch, since a chain's share of the flops ends on it; moving that boundary
cost 0.36 ns of routed setup in the flow, so it is not in) and ``ir`` (VDD
2.68%; widening the TopMetal2 straps to 14 um cost 0.7 ns of routed setup
through the via arrays that they drop on TopMetal1). DRC and LVS were not
run at this commit.

Excerpt::

    PASS  slack        42 of 42 items passed, 325 s
    PASS  routing      6 of 6 items passed, 415 s
    FAIL  ir           1 of 2 items passed, 476 s
    PASS  gatesim      12 of 12 items passed, 545 s
    SIGNOFF FAIL chip (not signed off): 22 passed; failed: crossings, ir; open: mutants; not applicable: frozen; not run: lock, drc, lvs, rebuilt, levels, goals, faults, record
