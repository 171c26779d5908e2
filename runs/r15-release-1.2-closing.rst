R15: closing run of release 1.2
===============================

``make signoff SIGNOFF_FLAGS='-j 8 --record'`` started from a clean
checkout of commit e2604da with an empty ``build/``. It rebuilt both
levels to GDS, and the partition's sign-off run ended **SIGNOFF PASS** (29
checks) in 15 minutes. The chip's run then failed one check, exceptions:
the bound on the crossing from ``host_clk`` to ``tx_clk2x`` matched no
path, because on this layout no lockup latch on ``host_clk`` stands before
a ``tx_clk2x`` flop. The run was stopped there. Commit ecffdc4 sets that
bound only where the stitching makes such a crossing. On the same checkout,
pulled to that commit (the partition's inputs did not change, so its build
and report stayed), the chip was rebuilt from synthesis, its sign-off run
repeated with ``--record``, and then every own check of ``make signoff``
(``make -k own-checks``). A first attempt at 033944e had been stopped
earlier, when the chip's equivalence check found the top SRAMs' BIST clock
pins moved onto the clock tree (fixed in e2604da).

The chip's sign-off run at ecffdc4 ended **SIGNOFF PASS** (30 checks; the
record check is not run with ``--record``) in 58 minutes, and the own
checks then passed, all but one self-test: ``power-units-selftest`` cut the
partition's power table in the middle of a line, and the check failed on
that line as a total its parts do not make, not as an unparsed line, which
the self-test had expected. The check did fail on the bad input. The
self-test now accepts either message (c34c84c) and passed on R15's build.

==============================  ==================  ================================
Figure (slow sender)            Partition           Chip
==============================  ==================  ================================
Sign-off verdict                PASS (29)           PASS (30)
Setup, func, slow               +0.221 ns           +0.423 ns
Hold, worst                     +0.138 ns           +0.075 ns (shift, fast)
Cells synthesized / placed      24,047 / 30,194     27,434 / 33,343
Power, workload, typical        61.9 mW             295.9 mW
Static drop VDD / VSS           0.077% / 0.067%     0.96% / 1.04%
Mutants, all / control          90% / 100%          100% / 100%
Coverage, lines / branches      100% / 100%         98.9% / 98.2%
Flat timing (own check)         \-                  setup +0.165 ns, hold +0.055 ns
==============================  ==================  ================================

The chip has 154,119 cells placed in all (four partitions and the top),
against 152,284 in R11. The partition's survivors are 18, 25 and 29, and
13 was proved equivalent in this run. Excerpt of the chip's run::

    PASS  equiv        6 of 6 items passed, 874 s
    PASS  slack        42 of 42 items passed, 2414 s
    PASS  exceptions   3 of 3 items passed, 2550 s
    PASS  mutants      3 of 3 items passed, 3233 s
    PASS  drc          3 of 3 items passed, 3493 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst paths
-----------

Flat timing reads the PDK's cell library on sign-off's extraction of both
levels. Both senders give the same worst paths, because the pad's slope
moves only half-cycle paths and clock edges, and the remaining half-cycle
paths have margin:

=========  ======================================================  ==========
Case       Worst path                                              Slack
=========  ======================================================  ==========
both       setup, func, slow: the partition's class bus register   +0.165 ns
           (``u_scheduler.g_bus[0].class_register[45]``) into a
           patch age register of engine 0
both       hold, shift, fast: the host receiver's Gray write       +0.055 ns
           pointer into its first synchronizer stage
=========  ======================================================  ==========

The setup path is the one that finding 10 named: the registered class bus
fans out to the patch load muxes and the reduction units of both engines,
across the band between the banks. It is a partition path at the
placement stage, and the partition's own sign-off reads +0.221 ns on it
with the older cell library. The hold path is a plain register to register
path in ``shift``, where every clock is ``core_clk``; hold repair keeps it
at its margin. At the top alone, sign-off's worst setup path has
+0.423 ns.

Lockup path after the change
----------------------------

With the exception, the flat session finds no setup path to the
``tx_clk_toggle`` reset synchronizer's SCD, and hold on it has +0.678 ns at
the slow corner. The latch that feeds it is now on ``tx_clk2x``, since the
stitching follows the placement. Lines of the hold report::

    Startpoint: scan_lockup_11 (negative level-sensitive latch clocked by tx_clk2x)
    Endpoint: u_clocks.u_tx_toggle_reset.stage1$_DFF_PN0_
       6.400    6.400   clock tx_clk2x (fall edge)
       0.000    9.397 v u_clocks.u_tx_toggle_reset.stage1$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                0.678   slack (MET)

The exception covers five SCD pins on this layout; the partitions' own
lockup latches keep their setup checks, the least with +0.840 ns at the
slow corner with the slow sender.

Power by unit
-------------

``make power-units`` on the sign-off command's power tables of this run,
typical corner, workload activity. Cells whose names carry no unit are
given to the one unit of their fan-out cone, or else of their fan-in cone;
"by rule" is the share that came from such cells.

Partition:

================================  =======  =========  =======  ============
Group                               Cells         mW    Share   By rule, mW
================================  =======  =========  =======  ============
Total                               75933     61.922   100.0%         6.800
SRAM macros                             5     27.497    44.4%         0.000
Clock tree                            520      7.573    12.2%         0.000
Clock gates                             2      0.017     0.0%         0.000
Lane                                 2586      2.841     4.6%         0.124
Class bus register                   2726      4.095     6.6%         1.558
Scheduler, other                     3558      2.483     4.0%         0.653
Engine 0                             8483      6.123     9.9%         1.913
Engine 1                             8411      5.616     9.1%         1.405
Banks, other than SRAMs              2278      4.324     7.0%         0.877
Result                                405      0.597     1.0%         0.163
Registers                             496      0.561     0.9%         0.001
Reset synchronizer                     52      0.014     0.0%         0.000
Scan lockup latches                    37      0.111     0.2%         0.034
Fill, antenna and bond pad cells    45775      0.000     0.0%         0.000
Unattributed                          599      0.070     0.1%         0.070
================================  =======  =========  =======  ============

Chip:

================================  =======  =========  =======  ============
Group                               Cells         mW    Share   By rule, mW
================================  =======  =========  =======  ============
Total                              118578    295.893   100.0%         0.791
Partition u_quad0                       1     61.922    20.9%         0.000
Partition u_quad1                       1     61.922    20.9%         0.000
Partition u_quad2                       1     61.922    20.9%         0.000
Partition u_quad3                       1     61.922    20.9%         0.000
SRAM macros                             2      0.047     0.0%         0.000
Clock tree                            935     10.805     3.7%         0.000
Clock gates                             2      0.004     0.0%         0.000
Pads                                   96      6.760     2.3%         0.000
Host receiver                        6187      2.826     1.0%         0.027
Registers                            3906      5.436     1.8%         0.008
Merge                                3819      7.944     2.7%         0.052
Tracker position registers           3513      6.143     2.1%         0.026
Tracker, other                      12333      7.845     2.7%         0.663
Record queue                         1016      0.285     0.1%         0.005
Host transmitter                      335      0.045     0.0%         0.007
Clocks and resets                     389      0.044     0.0%         0.000
Scan lockup latches                    35      0.017     0.0%         0.000
Fill, antenna and bond pad cells    85505      0.000     0.0%         0.000
Unattributed                          501      0.004     0.0%         0.004
================================  =======  =========  =======  ============

The class bus register and the selects that feed only it take 4.1 mW, 6.6%
of the partition; its 240 flops run on the ungated core clock. The
tracker's 896 position registers, which swap every cycle, take 6.1 mW at
the chip. Partitions count at the chip with their own sign-off run's
total, and glitch power is left out.

Not checked
-----------

- The partition's sign-off run was not repeated after ecffdc4, whose
  change touches only the chip's constraints.
- The closing run is a clean checkout for the partition and the chip's
  first attempt; the chip's second run and the own checks ran on that
  checkout after pulling ecffdc4, not on a fresh one.
- Edges slower than the slow sender or faster than the fast one.
