R19: closing run of release 1.2 after the fix of finding 18
============================================================

Commit 20a9c64 changed one line of the RTL: the scheduler now takes the
surface's initial stamp from the decoder's time when initialization
starts, the first TIME word's time, where it had taken its reference time,
which lags a cycle (design review finding 18; the engine unit bench had
failed on it in both simulators and was listed as a miss). Commit f1a686e
named ``make lockup-sce`` in the comment of the ``func`` constraints that
gives the lockup exception's reason. Both change the layout's inputs, so
both levels were built again and signed off from a clean checkout.

Before the run, on the working tree of 20a9c64: ``make -j3 test`` passed
(all 14 unit benches, the engine bench among them, and the unit
self-test, which still demands the gating check's own misses on the gate
held open), ``make formal`` passed, the engine bench passed in Verilator
(``make unit-verilator UNIT_VERILATOR_BENCHES=evcat_quad_engine``, 225 s),
and ``make mutants-quad`` caught 27 of 30 with survivors 18, 25 and 29, as
before.

``make signoff SIGNOFF_FLAGS='-j 8 --record'`` then ran from a clean clone
of commit f1a686e with an empty ``build/``, without a stop, from 06:42 to
09:07 (144 minutes) on this machine. It rebuilt both levels to GDS (10
minutes), ran the sign-off command at the partition (16 minutes) and at
the chip (70 minutes, beside the partition's release run and a CI run),
and then every own check with its self-test (49 minutes, the formal
proofs, ``make lockup-sce`` and ``make antenna-strict`` among them). It
ended with exit 0:

- Partition: **SIGNOFF PASS** (29 checks).
- Chip: **SIGNOFF PASS** (30 checks; the record check is not run with
  ``--record``).
- Every own check and self-test passed, the fast sender's case
  (``make board-edge``), the lane window, the power by unit, the lockup
  exception's proof and the strict antenna rules among them. The ``FAIL``
  lines of the log all come from self-tests, each of which expected them.

The strict antenna check (``make antenna-strict``) took 8
minutes at the partition and 24 at the chip, with no marker in any of the
31 rules at either level, and its self-test's probe at a tenth of the
metal limit found 31,995 markers on the partition; with it the own checks
took 49 minutes, against 8 in R17, which ran before it joined.

==============================  ==================  ====================================
Figure (slow sender)            Partition           Chip
==============================  ==================  ====================================
Sign-off verdict                PASS (29)           PASS (30)
Setup, func, slow               +0.207 ns           +0.363 ns
Hold, worst                     +0.142 ns (fast)    +0.067 ns (shift, fast)
Cells synthesized / placed      24,081 / 30,195     27,495 / 33,119
Power, workload, typical        62.8 mW             300.1 mW
Static drop VDD / VSS           0.082% / 0.085%     0.98% / 1.06%
Mutants, all / control          90% / 100%          100% / 100%
Coverage, lines / branches      100% / 100%         98.9% / 98.2%
Flat timing (own check)         \-                  setup +0.216 ns, hold +0.042 ns
Lane window, slow sender        \-                  1.570 to 8.470 ns (slow), 2.424 to 7.592 ns (fast)
Lane window, fast sender        \-                  2.269 to 7.772 ns (slow), 2.700 to 7.317 ns (fast)
IR sum VDD / VSS                \-                  1.06% / 1.14%
==============================  ==================  ====================================

Global routing left no gcell edge over its full capacity at either level.
52 edges at the partition and 32 at the chip exceed the capacity that the
layer adjustments leave, all with free tracks, and detailed routing ended
clean at both levels, which the index counts as an overflow of 0.

Against R17 (the same flow on the RTL before the fix), the partition has
34 more cells after synthesis and one more placed, its setup slack is
14 ps less and its power 0.9 mW more; the top, whose RTL did not change,
reads new partition views, and its sign-off setup slack fell from +0.423
to +0.363 ns and its hold from +0.075 to +0.067 ns. The flat check's worst
setup rose from +0.165 to +0.216 ns and its worst hold fell from +0.055 to
+0.042 ns. The chip has 153,899 cells placed in all (four partitions and
the top), against 154,119 in R15 and R17. The partition's survivors are
18, 25 and 29, and mutant 13 was proved equivalent in this run. Excerpt
of the log::

    PASS  drc          3 of 3 items passed, 953 s
    SIGNOFF PASS quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  lvs          27 of 27 items passed, 2388 s
    PASS  mutants      3 of 3 items passed, 3376 s
    PASS  drc          3 of 3 items passed, 4186 s
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  setup func slow    WNS 0.216 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  hold shift fast    WNS 0.042 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  lane window slow slow-sender   1.570 to 8.470 ns at the partition pins, budget 1.4 to 8.6 ns
    PASS  VDD          quad 0.08% + chip 0.98%, sum 1.06% (limit 3.0%)
    PASS  VSS          quad 0.08% + chip 1.06%, sum 1.14% (limit 3.0%)
    PASS  antenna quad: 0 markers in 31 rules
    PASS  antenna chip: 0 markers in 31 rules

Worst paths
-----------

Flat timing reads the PDK's cell library on sign-off's extraction of both
levels. Both senders give the same worst setup and hold paths, because
the pad's slope moves only half-cycle paths and clock edges:

=========  ======================================================  ==========
Case       Worst path                                              Slack
=========  ======================================================  ==========
both       setup, func, slow: the tracker's search phase register  +0.216 ns
           (``u_tracker.phase``) into a track position register
           (``u_tracker.pair_y[19][1]``)
both       hold, shift, fast: the host receiver's malformed-count  +0.042 ns
           code (``u_count.g_cause[4].code[5]``) into its first
           synchronizer stage
=========  ======================================================  ==========

The setup path is a top path from the placement stage on: the search
phase selects, in every cycle, which of two values each of the 64 track
positions loads, so it fans out to the 896 position registers across the
top region, and the repair's buffer tree on it has slews up to 0.65 ns.
The next worst paths are the partitions' bank SRAM read data into the
bank's read-data register (+0.224 ns in each partition), the SRAM read
path that the floorplan faces to the logic; the class bus register path
that was worst in R15 and R17 no longer leads. At the top alone, sign-off
reads +0.363 ns. The hold path is a crossing from ``host_clk`` to
``core_clk`` in ``func``, but in ``shift`` every clock is ``core_clk``, so
it becomes a register path that hold repair keeps at its margin.

Lockup path
-----------

With the exception, the flat session finds no setup path to the
``tx_clk_toggle`` reset synchronizer's SCD, and hold on it has +0.718 ns at
the slow corner (R15: +0.678 ns), again from ``scan_lockup_11`` on
``tx_clk2x``. ``make lockup-sce`` found five excepted SCD pins, on four
``sg13g2_sdfrbpq_1`` and one ``sg13g2_sdfrbpq_2``, each reached from the
``scan_en`` pad through 14 to 25 buffers and inverters (0 or 2
inverters), and passed with its self-test.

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
Total                               74606     62.796   100.0%         7.231
SRAM macros                             5     27.482    43.8%         0.000
Clock tree                            531      8.218    13.1%         0.000
Clock gates                             2      0.015     0.0%         0.000
Lane                                 2604      2.840     4.5%         0.128
Class bus register                   2657      4.023     6.4%         1.519
Scheduler, other                     3466      2.475     3.9%         0.664
Engine 0                             8360      5.743     9.1%         1.534
Engine 1                             8565      6.360    10.1%         2.159
Banks, other than SRAMs              2414      4.298     6.8%         0.972
Result                                304      0.592     0.9%         0.149
Registers                             449      0.551     0.9%         0.001
Reset synchronizer                     71      0.014     0.0%         0.000
Scan lockup latches                    35      0.084     0.1%         0.005
Fill, antenna and bond pad cells    44446      0.000     0.0%         0.000
Unattributed                          697      0.100     0.2%         0.100
================================  =======  =========  =======  ============

Chip:

================================  =======  =========  =======  ============
Group                               Cells         mW    Share   By rule, mW
================================  =======  =========  =======  ============
Total                              119286    300.100   100.0%         0.817
Partition u_quad0                       1     62.796    20.9%         0.000
Partition u_quad1                       1     62.796    20.9%         0.000
Partition u_quad2                       1     62.796    20.9%         0.000
Partition u_quad3                       1     62.796    20.9%         0.000
SRAM macros                             2      0.047     0.0%         0.000
Clock tree                            931     11.521     3.8%         0.000
Clock gates                             2      0.004     0.0%         0.000
Pads                                   96      6.746     2.2%         0.000
Host receiver                        6083      2.809     0.9%         0.012
Registers                            3832      5.439     1.8%         0.007
Merge                                3864      7.961     2.7%         0.074
Tracker position registers           3531      6.159     2.1%         0.041
Tracker, other                      12244      7.840     2.6%         0.671
Record queue                         1017      0.284     0.1%         0.004
Host transmitter                      334      0.045     0.0%         0.007
Clocks and resets                     386      0.044     0.0%         0.000
Scan lockup latches                    34      0.019     0.0%         0.000
Fill, antenna and bond pad cells    86433      0.000     0.0%         0.000
Unattributed                          493      0.000     0.0%         0.000
================================  =======  =========  =======  ============

The class bus register and the selects that feed only it take 4.0 mW, 6.4%
of the partition; its 240 flops run on the ungated core clock. The
tracker's 896 position registers, which swap every cycle, take 6.2 mW at
the chip. Partitions count at the chip with their own sign-off run's
total, and glitch power is left out. The partition's 0.9 mW more than in
R15 is spread over its units (the engines' and clock tree's shares moved
most) and was not traced further.

``scripts/scan_chains.py`` on this run's final netlists gives the chain
table of the integration notes unchanged: ten chains of 306 or 307 flops
in each partition (3,062 flops) and 554 to 556 in the top (5,546 flops),
17,794 flops in all, with 14 lockup latches at each level.

Release runs and hand-off
-------------------------

On the same build and checkout (commit f1a686e, with the record that this
run wrote and had not yet been committed), the release runs went beside
the chip's sign-off run and the own checks:

- ``signoff run signoff/quad.toml --release -j 4 --out
  build/signoff/quad.release`` started once the partition's sign-off run
  had ended and ended **SIGNOFF PASS** in 8 minutes: 30 checks passed, and
  the record check passed all 36 items, the 34 figures of
  ``runs/signoff.csv`` within their bounds and its two items that no figure
  is missing or unmeasured. Survivors 18, 25 and 29 again.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` started once the chip's sign-off run had
  ended and ended **SIGNOFF PASS** in 67 minutes: 31 checks passed, the
  record check passed all 16 items (14 figures within their bounds and the
  same two items), and the levels check read this run's partition report.

Excerpt of the chip's release run::

    PASS  lvs          27 of 27 items passed, 2202 s
    PASS  mutants      3 of 3 items passed, 2695 s
    PASS  drc          3 of 3 items passed, 3992 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then passed in 30 s on the same build, with the checkout
fast-forwarded to b14eb71 (this record's first commit, which changed only
documents and ``runs/``, the record file among them, to the content that
the run had written) and a clean tree. Its skew report is within every
budget at both corners, with the figures of the own checks above::

    skew report slow: all passed
    skew report fast: all passed
    manifest: build/handoff/manifest.txt, commit b14eb719574060ba281e8e94e8a92afab2758610, working tree clean
    quad: SIGNOFF PASS (build/signoff/quad/report.json)
    chip: SIGNOFF PASS (build/signoff/chip/report.json)

``.ci/run`` passed on a clean clone of f1a686e in 44 minutes (2,631 s),
run beside the chip's sign-off and release runs, and on a clean clone of
75e77c7 (this record, the documents and the pictures) in 45 minutes
(2,710 s) after them. Both logs end with the scan-noise self-test's pass
and exit 0.

Not checked
-----------

- The fast sender's skew report comes from ``make board-edge`` among the
  own checks, not from ``make handoff``, which times the sign-off case
  alone.
- The partitions' own lockup latches' setup margin was not read alone on
  this layout; the flat timing passes them with both senders.
- Edges slower than the slow sender or faster than the fast one.

The sign-off reports of this run also say what they left out, and these
notes stand for the release as well:

- Equivalence at both levels compares with ``scan_en`` at 0 and does not
  compare the ``scan_out`` pins. At the partition, 128 of 10,595 compare
  points of the RTL check (bits of the engines' sum units) rest on 20,000
  random cycles and are not proved.
- The partition's DRC does not check density, and the chip's DRC and LVS
  take the partitions, SRAMs, pads and fillers as black boxes (the
  partition passed both in its own run). 1,258 markers where a bond pad
  meets its I/O cell lie inside those black boxes and are not counted. The
  release runs leave out the kit's extra DRC rules, as the command does for
  a design of over 10,000 cells.
- The chip's antenna check does not look at the inputs of the bond pads
  and output pads, whose LEF has no gate area.
- The chip's crossings ``static/scan_in*`` and ``other/rst_n`` are listed
  with a reason and not verified by the command.
- Of the two exceptions inside one clock that the chip's report asks the
  project to prove, the lockup exception has ``make lockup-sce``. The other,
  setup from the partitions' ``scan_out`` pins into ``core_clk`` and the
  transmit clocks in ``func``, rests on the bench run ``test=scan_noise`` and
  ``make scan-noise`` alone.
- Power counts no glitches, and the static drop leaves out the pads' own
  current and the I/O supplies.

