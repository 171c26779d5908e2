R11: release 1.1 signed off from a clean checkout
==================================================

Commit d16e096, cloned afresh, with an empty ``build/``. ``make signoff
SIGNOFF_FLAGS='-j 8 --record'`` built both levels from the RTL to GDS, ran
the sign-off command at the partition and then at the chip, and then every
check of the project's own with its self-test, in 89 minutes of wall time
(the chip's DRC took 3,493 s of it). The layout
it built is byte for byte the one that the working tree had built.

Both levels ended **SIGNOFF PASS**: the partition with 29 checks passed,
the chip with 30, and ``make signoff`` ended with every own check passed.
The record check is left out of a ``--record`` run, which wrote
``runs/signoff.csv`` (committed as a9ff640).

A first clean run at 0d53be0 was stopped after the chip's grid check
failed: 65 shapes of the track memory's array supply pins
(``u_tracker.u_flow_sram.u_macro/VDDARRAY!``) had no strap. Turned upright,
that macro carries those pins in a 19 um band at its west end, narrower
than the top's 50.16 um TopMetal1 pitch, and on the new outline the nearest
VDD strap missed the band by 0.8 um (in 1.0 one crossed it by chance). The
straps' offset now follows that band, and the power grid stage stops if a
supply pin of a top SRAM has no strap of its net (d16e096; seen to stop
with the old offset). The partition of that first run passed in full and
equals R11's.

What release 1.1 changed
------------------------

The engines reduce each timestamp on a registered class bus to a fresh flag
and an age in 16 reduction units, so that the patch registers hold 372 bits
an engine instead of 855 and the 57 per-pixel age tests are gone (findings
10 and 11). The tracker searches the tracks in two halves with 32 key units
and masks the tracks of both corners ahead (findings 12 and 15). Synthesized
alone with the same script (``make units``), an engine went from 12,975 to
7,733 cells and the tracker from 16,875 to 12,002; the scheduler grew from
5,204 to 5,495 with the shared bus register.

Layout of release 1.1
---------------------

The first layout of the 1.1 netlists used 1.0's scripts unchanged. The
strip came out at 1,972 x 533 um of core, so the band between the north
and south banks was about 240 um high against 1.0's 330 um, while the bank
data, the class bus and the patch loads still cross it from east to west.
Placement and the clock tree looked fine (+0.032 ns), but the global route
left 5,206 gcell edges over their adjusted capacity (1.0: 2) and the
detours cost the paths from the east banks' data to the scrubbers up to
1.3 ns. The partition's stages were then run again from the stage that
changed, each change with the cause that it answers, and judged at the
global route before any detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Cause it answers
     - Global route: WNS (ns), edges over
     - Kept
   * - 1.0's scripts
     - \-
     - -0.964, 5,206
     - \-
   * - Metal3 at 70% for the global route (0.5 before)
     - overflow against the adjusted capacity with free tracks beside
     - -1.498, 1,458
     - yes
   * - Router reserves set ahead of global placement
     - placer's routability model saw none of the router's reserve
     - -0.684, 4,227
     - no
   * - Rows cut round the macros counted as blocked in the strip
     - 65% of rows that cannot hold cells is not 65% of the band
     - -0.290, 3,040
     - yes
   * - Synthesis at effort high (with the strip above)
     - compare chains built at their smallest form
     - -0.491, 3,743
     - yes
   * - Both of the above and Metal3 at 70%
     - \-
     - -0.127, 565
     - \-
   * - Scrubber registers fenced at their banks
     - all four scrubbers placed at the west end, 900 um from the east
       banks, on a 5 ns path
     - +0.075, 64
     - yes
   * - Second ECO round on the partition
     - first round aimed at +0.02 ns, its routes came out at -0.16 ns
     - (after ECO) -0.004
     - yes
   * - Read data registers fenced along the bank pins
     - bank 3's read data registers placed up to 750 um from their pins
     - +0.334, 85; after ECO +0.108
     - yes

In every step the setup after the clock tree was positive (+0.02 to
+0.26 ns), so the loss came from the global routes, not from the netlist. Where the
router detoured a net, the repair at global route met its own estimate and
was then taken back ("timed in full, it ended worse than it began"). The
chip took the new partition and its own scripts without a change and met
setup and hold at the first layout (+0.179 and +0.136 ns on the flow's
extraction after ECO, no router violation). Its power grid needed one fix,
found by the first clean run (above).

Results
-------

=============================================  ===============  ===============
Figure                                         R9 (1.0)         R11 (1.1)
=============================================  ===============  ===============
Verdict, partition / chip                      PASS / PASS      PASS / PASS
Partition setup / hold, sign-off               +0.281 / +0.094  +0.131 / +0.136
Chip setup / hold, sign-off                    +0.233 / +0.035  +0.149 / +0.078
Flat setup, func slow (own check)              +0.132 ns        +0.058 ns
Flat hold, shift fast (own check)              +0.007 ns        +0.060 ns
Partition cells, synthesized / placed          34,993 / 40,658  24,108 / 29,704
Top cells, synthesized / placed                32,745 / 39,012  27,310 / 33,468
Chip in all, placed (4 + top)                  201,644          152,284
Strip                                          1.397 mm2        1.151 mm2
Die                                            11.47 mm2        10.03 mm2
Partition power, own workload, typical         73.0 mW          61.6 mW
Chip power, workload, typical                  343.1 mW         295.7 mW
Partition static drop, VDD / VSS               0.109 / 0.084%   0.188 / 0.090%
Chip static drop, VDD / VSS                    1.21 / 1.28%     0.96 / 1.04%
Summed over the levels, VDD / VSS (own check)  1.32 / 1.36%     1.15 / 1.13%
Chip coverage, lines / branches                98.8 / 98.1%     98.9 / 98.2%
Mutants, partition / chip, all modules         93.3% / 90%      90% / 90%
Lane clock insertion, slow (own check)         2.057 ns         1.593 ns
core_clk insertion / skew, slow (own check)    2.925 / 0.393    2.666 / 0.264
=============================================  ===============  ===============

The partition's static drop rose to 0.19% on VDD with the smaller strip,
still far below its 1% budget; the chip's fell with the smaller die and the
lighter top. Power fell by 16% at the partition and 14% at the chip on the
same workloads. The 1.0 figures are R9's, on its own build.

Worst paths and their causes
----------------------------

In 1.0 the partition's worst path was the class bus into the patch load
muxes and the chip's was ``track_y`` into ``stage1_keys``. Both are gone in
1.1. The worst paths now, from the flat check (``make flat-timing``, the
PDK's cell library and the flow's extraction) and the sign-off reports:

- Top, +0.058 ns flat (+0.149 ns at sign-off): the top scan segment's
  lockup latch, opened on the falling edge of ``core_clk``, into the scan
  input of the ``tx_clk_toggle`` reset synchronizer. A half-cycle path
  that carries no data in the functional mode, where ``scan_en`` is 0.
- Partition, +0.107 ns flat: in the engine's reduction stage, the
  event-time register into a patch age register (cycles 4 to 10), through
  the 16-bit compare and the 14-bit age of a reduction unit. Next, +0.114
  and +0.123 ns, the shared class bus register into a patch age register
  through the same unit. Synthesis builds these compares as ripple chains.
- Tracker, +0.316 ns at sign-off: a key register into the reduction that
  keeps the best and the second key of 16 tracks.

Partition slack in its own sign-off and in the flat chip
--------------------------------------------------------

Release 1.0's review asked why the partition's patch-load path read
+0.281 ns in the partition's own sign-off and +0.136 ns in the flat chip.
Both reports' clock paths were read on R10's build, and the path was timed
again in sessions that change one input at a time (the project's flat
session of ``scripts/flat_timing_read.tcl``, and the partition alone with
``constraints/quad/func.sdc``):

The endpoint is ``u_quad0/u_surface.g_engine[1].u_engine.u_patch.g_row[2]
.g_column[4].g_pixel.pixel[1]``.

=============================================================  ==========
Session                                                        Slack (ns)
=============================================================  ==========
Flat chip, the PDK's cell library, the flow's extraction       +0.1604
Partition alone, the same library and extraction               +0.1604
Flat chip, the PDK's library, sign-off's extraction            +0.1359
Partition alone, the same                                      +0.1359
Sign-off's own partition run                                   +0.2814
=============================================================  ==========

The top's clock tree costs the path nothing: the flat session credits
0.2508 ns of clock reconvergence pessimism, the 5% derate on both sides of
the tree that launch and capture share down to ``u_quad0/clkbuf_leaf_0``,
and the skew term of the path differs by 6 ps between the two sessions. The
partition's constraints therefore bound the flat figure, to the picosecond,
when both read the same library and extraction, and they were left as they
are. The 0.145 ns comes from the library: sign-off times the cells with the
flow platform's copy of the IHP cell library (revision 0.1.3, June 2025),
while synthesis, the layout flow and the project's flat check read the
PDK's (revision 0.1.4, November 2025), whose cells on this path are a few
percent slower and load their nets with about 5% more pin capacitance.

On the 1.1 layout (R11's build) the same comparison on the partition's
worst register path, the class bus into a patch age register, gives:

==========================================================  =============
Library, extraction                                          Slack (ns)
==========================================================  =============
PDK's library, the flow's extraction (as the flat check)     +0.108
PDK's library, sign-off's extraction                         +0.123
Platform's library, sign-off's extraction                    +0.293
Sign-off's own partition run                                 +0.295
==========================================================  =============

So sign-off's partition and chip figures read about 0.17 ns more slack
than the PDK's own library gives. The project's flat timing check, which
reads the PDK's library, is the bound, and it must and does pass.

Board edges
-----------

``make board-edge`` timed R11's layout again with an ``sg13g2_buf_1`` at
every input pad (1.53 ns rising and 1.17 ns falling at the ``core_clk``
pad at the slow corner), and with an ``sg13g2_buf_2`` (0.77 and 0.59 ns)
as a step between. The skew report kept every budget at both corners (lane
spread at most 0.094 ns, lane clock insertion 2.216 ns at slow against
3.5 ns), and the flat hold checks passed. Setup in func mode at the slow
corner failed on one endpoint:

=====================================  ==========  ==========  ==========
``core_clk`` pad edge, falling         0.31 ns     0.59 ns     1.17 ns
=====================================  ==========  ==========  ==========
Driver                                 buf_4       buf_2       buf_1
Lockup latch to ``tx_clk_toggle``      +0.058      -0.136      -0.565
Worst same-edge register path          +0.107      +0.107      +0.107
=====================================  ==========  ==========  ==========

Paths launched and captured on the same ``core_clk`` edge do not move: the
pad's delay is common to both ends and the clock reconvergence credit
removes it. The lockup latch launches on the falling edge, whose delay
through ``sg13g2_IOPadIn`` grows with the input's slope (1.42 ns at the
slow edge against 0.11 ns rising), and the capture is on the rising edge,
so no common-path credit applies to that difference. That is also why a
slow edge cost a tracker path 0.085 ns in 1.0: that layout had been built
again with the slow drivers, and the repair had placed the tree
differently. The specification now gives the slowest ``core_clk`` falling
edge at which setup holds, about 0.39 ns at the slow corner.

Not checked
-----------

- Sign-off times its figures with an older revision of the cell library
  than the PDK's (section above); the flat check is the bound and passes.
- The lockup latch path above is timed in the functional mode although no
  data crosses it there; it is not declared false.
- ``make board-edge`` was run at the slow and fast corners on R11's layout
  only; no layout was built with slow board edges.
