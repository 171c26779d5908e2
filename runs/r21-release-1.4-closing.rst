R21: closing run of release 1.4
===============================

Release 1.4 mends design review finding 22 in one line of the record queue
(36802f5). RECORDS_SENT missed a record that the serializer started at the
rising edge at which an output reset took effect: the serializer, on
``tx_clk2x`` from the divider, takes the output reset as it was before a
shared edge and started the record, which left whole, and in the next cycle
the queue saw the take together with the reset and masked
``record_taken``. The queue now counts every take. The top's RTL changed,
so the top was laid out again and both levels signed off from a clean
checkout.

Before the run, on the working tree: the output unit bench with the
serializer's inputs given as in the layout (copies on the falling edge of
``core_clk``) failed on the RTL before the fix with 509 records taken
against 513 on the link in its 56 output-reset trials, and was committed
as a listed miss (3c082ed). On the fix it passes with 513 and 513, and
``make unit`` passed all 14 benches. ``make flow`` on the working tree of
36802f5 took 13.5 minutes at four threads, with the flow's own final
report at setup +0.284 ns and hold +0.134 ns at the chip (R20's flow:
+0.246 and +0.136 ns).

The run
-------

``make signoff SIGNOFF_FLAGS='-j 8 --record'`` ran from a clean clone of
commit 36802f5 with an empty ``build/``, without a stop, from 02:44 to
05:50 (186 minutes). The flows of both levels took about 15 minutes, the
sign-off command 20 minutes at the partition and 82 at the chip (beside the
partition's release run and a CI run), and the own checks with their
self-tests the last 68 minutes (beside the chip's release run). It ended with exit 0:

- Partition: **SIGNOFF PASS** (29 checks).
- Chip: **SIGNOFF PASS** (30 checks; the record check is not run with
  ``--record``).
- Every own check and self-test passed. The 13 ``FAIL`` lines at the
  start of a line in the log all come from self-tests, each of which
  expected them, as in R20.

The partition's synthesized netlist and final DEF are byte for byte R20's,
so its figures and its record are R20's. The table compares the chip:

==============================  ====================================  ====================================
Figure (slow sender)            Chip, R21                             Chip, R20
==============================  ====================================  ====================================
Sign-off verdict                PASS (30)                             PASS (30)
Setup, func, slow               +0.512 ns                             +0.514 ns
Hold, worst                     +0.087 ns (shift, fast)               +0.102 ns (shift, fast)
Cells synthesized / placed      27,763 / 33,647                       27,769 / 33,784
Cells placed in all             155,291                               155,428
Power, workload, typical        296.3 mW                              296.4 mW
Static drop VDD / VSS           0.97% / 1.05%                         0.97% / 1.05%
Mutants, all / control          100% / 100% (30 of 30)                100% / 100%
Coverage, lines / branches      98.9% / 98.2%                         98.9% / 98.2%
Die area                        10,037,442 um2                        10,037,442 um2
Flat timing (own check)         setup +0.119 ns, hold +0.058 ns       setup +0.119 ns, hold +0.079 ns
Lane window, slow sender        1.567 to 8.482 ns (slow),             1.569 to 8.488 ns (slow),
                                2.423 to 7.598 ns (fast)              2.424 to 7.601 ns (fast)
Lane window, fast sender        2.266 to 7.784 ns (slow),             2.267 to 7.790 ns (slow),
                                2.699 to 7.322 ns (fast)              2.700 to 7.325 ns (fast)
core_clk insertion / skew       2.632 / 0.468 ns (slow),              2.449 / 0.276 ns (slow),
                                1.130 / 0.202 ns (fast)               1.052 / 0.106 ns (fast)
host_clk insertion / skew       1.990 / 0.278 ns (slow)               1.894 / 0.194 ns (slow)
IR sum VDD / VSS                1.03% / 1.12%                         1.03% / 1.12%
==============================  ====================================  ====================================

The top region keeps its width (421.8 um for 554,109 um2 of top cells with
scan), so the die and every pad are where they were in R20, and ``make
pad-tables`` prints the integration notes' tables unchanged. Global
routing at the chip left no gcell edge over its full capacity; 53 edges
exceed the capacity that the layer adjustments leave, all with free tracks
(R20: 39). An incremental global route after hold repair first left three
nets with an overflow of 257, which the router's rerouting pass cleared.
Detailed routing ended with no violation. The partition's survivors are
18, 25 and 29, as before, and mutant 13 was proved equivalent in this run
and in the release run.

Excerpt of the log::

    SIGNOFF PASS quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      3 of 3 items passed, 4409 s
    PASS  drc          3 of 3 items passed, 4889 s
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  core_clk skew slow                       0.468 ns (limit 0.8) from scan_lockup_10/GATE_N to u_quad3/u_surface.g_engine[1].u_engine.u_patch.event_time[1][8]$_DFF_P_/CLK
    PASS  setup func slow                          WNS 0.119 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  hold shift fast                          WNS 0.058 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  lane window slow slow-sender             1.567 to 8.482 ns at the partition pins, budget 1.4 to 8.6 ns
    PASS  VDD          quad 0.07% + chip 0.97%, sum 1.03% (limit 3.0%)
    PASS  VSS          quad 0.07% + chip 1.04%, sum 1.12% (limit 3.0%)
    PASS  antenna quad: 0 markers in 31 rules
    PASS  antenna chip: 0 markers in 31 rules

Worst paths
-----------

=========================  ======================================================  ==========
Check                      Worst path                                              Slack
=========================  ======================================================  ==========
chip sign-off,             the tracker's key register ``unit_keys[113]`` into       +0.512 ns
setup, func, slow          ``quarter_second_key[5]``
flat timing,               engine 0's phase register into bank 3's read-data       +0.119 ns
setup, func, slow          lane register (``u_quad0``), as in R20
flat timing and chip       the host receiver's malformed-count code                +0.058 ns,
sign-off, hold, shift,     (``u_count.g_cause[4].code[4]``) into its first          +0.087 ns
fast                       synchronizer stage
=========================  ======================================================  ==========

The hold path in ``shift`` is the crossing that hold repair keeps at its
margin, as in R19 and R20; the new top's placement left it 21 ps thinner
on the flat check. The ``core_clk`` skew at the slow corner grew from
0.276 to 0.468 ns (limit 0.8 ns) and now runs from the top's lockup latch
``scan_lockup_10``, whose latch gate the new top's tree reaches first, to
a patch register of ``u_quad3``. The cause in the tree was not traced
further. The five ``SCD`` pins behind the top's lockup latches keep at
least +0.599 ns of hold slack in ``func`` at the slow corner and +0.191 ns
at the fast one, read in a session of our own on the flat chip with the
sign-off command's extraction (the minimum path to each pin, not a
sign-off report item).

Power by unit
-------------

``make power-units`` on this run's power tables (typical corner, workload
activity) gives the partition's split of R20 to the microwatt, and the
top's within 0.1 mW for every unit: the tracker's position registers take
6.2 mW, the merge 8.0 mW and the top's clock tree 11.0 mW of 296.3 mW.

``scripts/scan_chains.py`` on this run's final netlists gives the top's
segments 553 to 556 flops (chains 5 and 6 moved by one flop each against
R20) with 14 lockup latches at each level, and the scan flush passed with
17,794 flops and chip chains of 1,777 to 1,784 cycles.

Release runs and hand-off
-------------------------

On the same build and checkout (commit 36802f5, with the record that this
run wrote and had not yet been committed):

- ``signoff run signoff/quad.toml --release -j 4 --out
  build/signoff/quad.release`` started once the partition's sign-off run
  had ended and ended **SIGNOFF PASS** in 12 minutes: 30 checks passed and
  the record check passed all 36 items. Survivors 18, 25 and 29 again.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` started 18 minutes after the chip's
  sign-off run had ended, beside the own checks, and ended **SIGNOFF
  PASS** in 75 minutes: 31 checks passed, the record check passed all 16
  items and the levels check read this run's partition report. Its DRC
  leaves out the kit's extra rules, as the command does for a release of
  over 10,000 cells.

``make handoff`` then passed in 38 s on the same build, with the checkout
fast-forwarded to 0abdafa (the commits of this record, the pictures and the
documents, which change none of the flow's inputs) and a clean tree. Its
skew report is within every budget at both corners, with the figures of
the own checks::

    skew report slow: all passed
    skew report fast: all passed
    manifest: build/handoff/manifest.txt, commit 0abdafa2db6d9969e8e4a2414ced200236431ef9, working tree clean
    quad: SIGNOFF PASS (build/signoff/quad/report.json)
    chip: SIGNOFF PASS (build/signoff/chip/report.json)

``.ci/run`` passed on a clean clone of 2f78820 (the fix, its bench case
and the design review) in 57 minutes (3,435 s), run beside the chip's
sign-off run. Its log ends with the scan-noise self-test's pass and exit 0.

The layout flow has no ECO script or metal patch tied to one layout. Its
ECO stage (``layout/common/eco.tcl``) is the scripted repair on each
routed database and ran in this run at both levels, so nothing from
release 1.3's layout is left to keep.

Not checked
-----------

- The fault of finding 22 shows only where the serializer sees the core
  registers' values from before a shared edge. The output unit bench
  models that order; the chip level bench and the sign-off command's
  gate-level runs simulate without cell delays, and no bench runs the
  routed top with its delays.
- The output reset in traffic is tested in the output unit bench, not in
  the chip level bench.
- Reset-domain crossings are not judged by the sign-off command's crossing
  check, as in R20.
- The fast sender's skew report comes from ``make board-edge`` among the
  own checks, not from ``make handoff``.
- Edges slower than the slow sender or faster than the fast one.

The notes of R19's record on what sign-off leaves out (equivalence with
``scan_en`` at 0, the 128 compare points of the partition's RTL check that
rest on random cycles, black boxes in the chip's DRC and LVS, the antenna
check's pads, the listed crossings ``static/scan_in*`` and ``other/rst_n``,
the two exceptions inside one clock, glitch power and the pads' current)
stand for this run as well; its reports give the same notes.
