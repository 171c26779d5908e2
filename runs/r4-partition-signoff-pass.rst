R4: partition sign-off passes
=============================

Layout commit a037fd5 (RTL at 745e185); the partition's inputs are the same
at 6741e6d. ``signoff run signoff/quad.toml --record`` ran every check on the
routed partition in 26 minutes of wall time and ended **SIGNOFF PASS**: 29
checks passed, none open; frozen, rebuilt, levels and faults had nothing to
judge, and record wrote the figures to ``runs/signoff.csv`` for later runs.

What changed since R3
---------------------

- The ``scan_in`` delay cells are named ``scan_in_N_delay``; the bus-bit
  names had stopped the parasitics, power and IR checks.
- Each reset synchronizer's scan bypass is an instantiated kit mux, so that
  synthesis cannot merge the raw reset into a domain's reset logic (the
  chip's crossings check found it so merged at the top).
- The lane clock's 124 flops sit in the middle of chain 0, so every scan
  port of the partition's timing views is timed against ``core_clk``; in the
  chip's shift mode the lane clock pin carries no clock.

Figures
-------

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup slack, func                   +0.281 ns slow, +1.315 typ, +1.649 fast
Hold slack, func                    +0.411 ns slow, +0.249 typ, +0.140 fast
Setup / hold slack, shift           +1.270 / +0.094 ns (worst corners)
Recovery / removal                  +1.609 / +0.345 ns
Port clock skew, core_clk           0.057 ns (at most 0.5)
Port clock skew, lane_clk           0.023 ns (at most 0.6)
Clock-pin slew, typical             68 ps (at most 150)
Router violations, opens, shorts    0, 0 of 40,947 nets, 0
DRC (862 rules), LVS, antenna       pass, pass (101,401 instances), pass
Power, workload at typical          73.0 mW (clock 12.1 mW)
Static IR drop                      VDD 0.109%, VSS 0.084% (at most 1)
Coverage                            lines 100% (670), branches 99.2% (263 of 265)
Mutants                             93.3% (28 of 30; 1 proved equivalent)
Equivalence, RTL match              all 4,826 registers; 128 points random
Synthesized cells                   34,993 (32,783 buffers and ties aside)
Cell area, core, die                641,695 um2; 1.353 mm2; 1.397 mm2
Bench                               8.0 cycles per event, latency 16
==================================  ==========================================

Excerpt of the run's summary lines::

    PASS  slack        36 of 36 items passed, 145 s
    PASS  clocks       13 of 13 items passed, 239 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  power        4 of 4 items passed, 316 s
    PASS  ir           2 of 2 items passed, 357 s
    PASS  lvs          11 of 11 items passed, 445 s
    PASS  drc          3 of 3 items passed, 1544 s
    SIGNOFF PASS quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes of the run: the kit's SRAMs are black boxes for DRC and LVS; density
was not checked at this level (the chip checks it); the RTL match proves
4,698 of 4,826 next states and takes 128 compare points of the engines'
sums from 64 random runs of 20,000 cycles.

The two uncovered branches are the hold case of the lane read side's
enable (a lane reset released before the lane side's down flag has crossed)
and the hold case of an engine's phase counter (its gated clock running
while idle, with scan_en at 1). Bench cases for both are being added; until
they land the two branches stay open in the README.
