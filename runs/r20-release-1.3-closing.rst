R20: closing run of release 1.3
===============================

Release 1.3 mends three faults of release 1.2 (design review findings 19
to 21). Each changes the layout's inputs, so both levels were built again
and signed off from a clean checkout:

- fbf6899: the host serializer takes the output reset only between
  records. Before, an output reset written while a record was on the link
  cut it after any byte, and the host assembled a short record framed like
  a good one.
- ce90fbf: the lane reset reaches the lane side as a synchronous clear
  through a two-stage synchronizer on the lane clock. Before, it cleared
  the write side's drop state and pointers asynchronously to ``lane_clk``,
  and they feed the enables of the drop and gap counters, which the lane
  reset keeps, so a count and its Gray copy could settle apart.
- c181bfd: the partition's lane input delays count from ``lane_clk`` at
  the partition pin (``-clock lane_clk`` with no reference pin), and the
  sign-off configuration's lane entry counts against the pins. Before, the
  1.4 to 8.6 ns budget counted from the clock at the capture registers
  from the clock tree on, so the hold check on the lane inputs was
  optimistic by the partition's lane clock insertion, and ``make
  lane-window`` compared a pin-to-pin window with a budget in another
  reference.

Before the run, on the working tree of c181bfd: ``make -j3 test`` passed
(13 minutes; both levels' bench runs with the partition's figures equal to
R19's), and ``make formal-lane-enable`` proved the lane enable on the new
lane (legal proved, reaches covered, the one-cycle reset failing at step
17). The two unit-bench cases that show the first two faults were written
beside the fix: on the RTL before it, the output bench cut a record in 49
of 56 output resets, and the lane bench failed with 30 errors (GAP_WORDS
82 against 2, DROPPED_WORDS 5,692 against 5,678, 11 Gray mismatches); on
the fixed RTL both pass in the simulator and in Verilator (commit
f981214). The lane-window self-test's new case, a lane entry without the
pin reference, was seen to fail on the budget parser alone before the run.

The run
-------

``make signoff SIGNOFF_FLAGS='-j 8 --record'`` ran from a clean clone of
commit c181bfd with an empty ``build/``, without a stop, from 20:43 to
23:34 (170 minutes). Both levels' flows to GDS took about five minutes,
the sign-off command about 22 minutes at the partition and 81 at the chip
(beside the partition's release run and a CI run), and the own checks
with their self-tests the last hour. It ended with exit 0:

- Partition: **SIGNOFF PASS** (29 checks).
- Chip: **SIGNOFF PASS** (30 checks; the record check is not run with
  ``--record``).
- Every own check and self-test passed, the fast sender's case (``make
  board-edge``), the lane window, the power by unit, the lockup
  exception's proof, the formal proofs and the strict antenna rules
  among them. The 13 ``FAIL`` lines of the log all come from self-tests,
  each of which expected them.

==============================  ==================  ====================================  ====================================
Figure (slow sender)            Partition           Chip                                  R19 (partition, chip)
==============================  ==================  ====================================  ====================================
Sign-off verdict                PASS (29)           PASS (30)                             PASS (29), PASS (30)
Setup, func, slow               +0.155 ns           +0.514 ns                             +0.207 ns, +0.363 ns
Hold, worst                     +0.121 ns (fast)    +0.102 ns (shift, fast)               +0.142 ns, +0.067 ns
Cells synthesized / placed      24,050 / 30,411     27,769 / 33,784                       24,081 / 30,195, 27,495 / 33,119
Power, workload, typical        62.0 mW             296.4 mW                              62.8 mW, 300.1 mW
Static drop VDD / VSS           0.067% / 0.071%     0.97% / 1.05%                         0.082% / 0.085%, 0.98% / 1.06%
Mutants, all / control          90% / 100%          100% / 100%                           the same
Coverage, lines / branches      100% / 100%         98.9% / 98.2%                         the same
Die area                        1,150,861 um2       10,037,442 um2                        1,150,861 um2, 10,034,446 um2
Flat timing (own check)         \-                  setup +0.119 ns, hold +0.079 ns       setup +0.216 ns, hold +0.042 ns
Lane window, slow sender        \-                  1.569 to 8.488 ns (slow),             1.570 to 8.470 ns (slow),
                                                    2.424 to 7.601 ns (fast)              2.424 to 7.592 ns (fast)
Lane window, fast sender        \-                  2.267 to 7.790 ns (slow),             2.269 to 7.772 ns (slow),
                                                    2.700 to 7.325 ns (fast)              2.700 to 7.317 ns (fast)
IR sum VDD / VSS                \-                  1.03% / 1.12%                         1.06% / 1.14%
==============================  ==================  ====================================  ====================================

The chip has 155,428 cells placed in all (four partitions and the top),
against 153,899 in R19. The top synthesized to 274 more cells than in
R19, although its RTL changed only in the serializer's clear, and the
floorplan widens the top region with the top's cells, so the die grew by
3,000 um2 and stays under its goal of 10,050,000 um2. The partition's
survivors are 18, 25 and 29, as before, and mutant 13 was proved
equivalent in this run and in the release run.

Global routing left no gcell edge over its full capacity at either level.
121 edges at the partition and 39 at the chip exceed the capacity that the
layer adjustments leave, all with free tracks (R19: 52 and 32). At the
partition an incremental global route after hold repair first left two
nets with an overflow of 570, which the router's rerouting pass cleared.
Detailed routing ended with no violation at either level.

Excerpt of the log::

    SIGNOFF PASS quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  crossings    9 of 9 items passed, 80 s
    PASS  mutants      3 of 3 items passed, 3080 s
    PASS  drc          3 of 3 items passed, 4811 s
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  setup func slow                          WNS 0.119 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  hold shift fast                          WNS 0.079 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  lane window slow slow-sender             1.569 to 8.488 ns at the partition pins, budget 1.4 to 8.6 ns
    PASS  lane window failed on a budget from the registers' clock: FAIL  input  the lane entry in
          build/scripts/selftest/quad_mean.toml does not count its budget from the pins (against = "pin")
    PASS  VDD          quad 0.07% + chip 0.97%, sum 1.03% (limit 3.0%)
    PASS  VSS          quad 0.07% + chip 1.05%, sum 1.12% (limit 3.0%)
    PASS  antenna quad: 0 markers in 31 rules
    PASS  antenna chip: 0 markers in 31 rules

Lane inputs against the pins
----------------------------

The partition's sign-off now times the lane inputs from ``lane_clk`` at its
port, so its own lane clock mux and tree add to the hold requirement and
to the setup time allowed. Read in a session of our own on the sign-off
command's database and extraction of the partition (OpenROAD,
``report_checks`` from the lane ports with the ``func`` constraints), the
lane inputs keep +1.09 ns of hold at the fast corner and +0.71 ns at the
slow one, and +0.90 ns of setup at the fast corner and +1.05 ns at the
slow one, all into the lane capture registers. The lane window at the
chip, measured pin to pin like the budget, keeps 0.17 ns to spare at the
early end and 0.11 ns at the late end with the slow sender at the slow
corner.

Worst paths
-----------

=========================  ======================================================  ==========
Check                      Worst path                                              Slack
=========================  ======================================================  ==========
partition sign-off,        ``cfg_wdata[13]`` into the register block's write-data  +0.155 ns
setup, func, slow          register (``u_registers.wdata[13]``)
partition sign-off,        a bank's write strobe register into its SRAM's          +0.121 ns
hold, func, fast           ``A_REN`` (``u_surface.g_bank[1].u_bank.write``)
chip sign-off,             the tracker's key register ``unit_keys[121]`` into       +0.514 ns
setup, func, slow          ``quarter_second_index[0]``
flat timing,               engine 0's phase register into bank 3's read-data       +0.119 ns
setup, func, slow          lane register (``u_quad0``)
flat timing and chip       the host receiver's malformed-count code                +0.079 ns,
sign-off, hold, shift,     (``u_count.g_cause[6].code[7]``) into its first         +0.102 ns
fast                       synchronizer stage
=========================  ======================================================  ==========

The partition's worst setup path is now a register port input with its
3.8 ns budget, where R19's was the bank SRAM read path; both are placement
results of the same floorplan. The flat check, on the PDK's cell library,
finds the engine phase into the bank's read-data lane register at +0.119
ns, which is the bound of both levels (R19: +0.216 ns on the tracker's
search phase). The hold path in ``shift`` is the crossing that hold repair
keeps at its margin, as in R19.

Power by unit
-------------

``make power-units`` on this run's power tables (typical corner, workload
activity) gives the same split as R19 to within 0.6 mW for every unit of
either level but the partitions themselves (0.8 mW less each): at the
partition the SRAMs take 27.5 mW, the clock tree 7.7 mW, the engines 5.7
and 6.2 mW and the class bus register 4.0 mW of 62.0 mW; at the chip the
tracker's position registers take 6.2 mW and the merge 8.0 mW of 296.4
mW. The partition's 0.8 mW less than in R19 is mostly its clock tree
(7.7 against 8.2 mW) and was not traced further.

``scripts/scan_chains.py`` on this run's final netlists printed the chain
table of the integration notes unchanged (3,062 scan flops a partition and
5,546 in the top, 14 lockup latches at each level), and the scan flush
passed with 17,794 flops.

Release runs and hand-off
-------------------------

On the same build and checkout (commit c181bfd, with the record that this
run wrote and had not yet been committed):

- ``signoff run signoff/quad.toml --release -j 4 --out
  build/signoff/quad.release`` started once the partition's sign-off run
  had ended and ended **SIGNOFF PASS** in 9 minutes: 30 checks passed and
  the record check passed all 36 items. Survivors 18, 25 and 29 again.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` started once the chip's sign-off run had
  ended, beside the own checks, and ended **SIGNOFF PASS** in 81 minutes: 31 checks passed, the
  record check passed all 16 items and the levels check read this run's
  partition report. Its DRC leaves out the kit's extra rules, as the
  command does for a release of over 10,000 cells. While it ran, the
  checkout was fast-forwarded to caabf04 for the hand-off; that commit
  changes unit benches, documents, pictures and the record file, which it
  commits with the content that the run had written, and none of the flow's
  or the level benches' inputs.

``make handoff`` then passed in 37 s on the same build, with the checkout
fast-forwarded to caabf04 (the first commit of this record, which adds the
record file as the run wrote it, the pictures and the documents) and a
clean tree. Its skew report is within every budget at both corners, with
the figures of the own checks::

    skew report slow: all passed
    skew report fast: all passed
    manifest: build/handoff/manifest.txt, commit caabf049f77fc542a5a51ed05333f384feca545f, working tree clean
    quad: SIGNOFF PASS (build/signoff/quad/report.json)
    chip: SIGNOFF PASS (build/signoff/chip/report.json)

``.ci/run`` passed on a clean clone of 89f9a12 (the fixes, their bench
cases, the interface page and the design review) in 47 minutes (2,844 s),
run beside the chip's sign-off run. Its log ends with the scan-noise
self-test's pass and exit 0.

The layout flow has no ECO script or metal patch tied to one layout. Its
ECO stage (``layout/common/eco.tcl``) is the scripted repair on each
routed database and ran in this run at both levels, so nothing from
release 1.2's layout is left to keep.

Not checked
-----------

- Reset-domain crossings are not judged by the sign-off command's crossing
  check. The lane reset's crossing into the counters rests on the lane
  unit bench's model of the setup and hold window, and no structural
  reset-domain check of our own reads the netlists.
- The output reset in traffic is tested in the output unit bench, not in
  the chip level bench, whose runs sign-off's gate-level checks use.
- The fast sender's skew report comes from ``make board-edge`` among the
  own checks, not from ``make handoff``, which times the sign-off case
  alone.
- Edges slower than the slow sender or faster than the fast one.
- The partition's lane input slacks against the pins were read in a
  session of our own, not from a sign-off report item, since the
  sign-off reports list the worst paths of each group.

The notes of R19's record on what sign-off leaves out (equivalence with
``scan_en`` at 0, the 128 compare points of the partition's RTL check that
rest on random cycles, black boxes in the chip's DRC and LVS, the antenna
check's pads, the listed crossings ``static/scan_in*`` and ``other/rst_n``,
the two exceptions inside one clock, glitch power and the pads' current)
stand for this run as well; its reports give the same notes.
