EVCAT specification
===================

EVCAT sits between a 128 x 128 dynamic-vision sensor and a perception SoC.
The sensor sends address events on four lanes, one per 64 x 64 quadrant. For
every event we keep a time surface of the quadrant up to date, decide whether
the event is a corner, and fit a plane to the timestamps around it to get its
normal flow. Corners are merged across quadrants, tied to one of 64 tracks
and sent to the host as 64-bit records over a forwarded-clock DDR link. The
host configures the part with packets on a return lane.

Ports, formats, registers and the exact arithmetic are in the interface page
(:doc:`interface`); this page gives the structure, clocking, floorplan and
the budgets that follow from them.

Structure
---------

=========  ==============  =====================================================  ============
Level      Module          Contents                                               Instances
=========  ==============  =====================================================  ============
Partition  ``evcat_quad``  lane capture, lane FIFO, decoder, bank scheduler and   4
                           scrubber, four surface banks, hazard window, two
                           event engines, registers
Top        ``evcat_chip``  pads, clock and reset generation, corner merge,        1
                           tracker, record queue, host output, host receiver,
                           registers
=========  ==============  =====================================================  ============

The partition is hardened once and placed four times with no parameter
override, so it never knows its quadrant. It works in quadrant coordinates
and the top adds the offset. ENGINES sets the partition's size. With two
engines each takes one event every 16 cycles and the partition one every 8,
which is the required rate. One engine halves the rate, and a third adds
area but no throughput, because the banks are then full. ENGINES is 2.

Clocks and modes
----------------

==============  ==========================  ========  ============  ===========================================
Clock           Source                      Period    Setup margin  Registers
==============  ==========================  ========  ============  ===========================================
``core_clk``    north pad                   6.4 ns    0.192 ns      everything not listed below
``lane_clk``    west pads, one per lane     20 ns     0.6 ns        lane capture (both edges), FIFO write port
``tx_clk2x``    ``core_clk`` / 2            12.8 ns   0.384 ns      host output registers
``tx_clk``      ``tx_clk2x`` / 2, falling   25.6 ns   0.768 ns      none inside; times the host data ports
``host_clk``    east pad, from the host     40 ns     1.2 ns        return-lane receiver
==============  ==========================  ========  ============  ===========================================

Hold margin is 50 ps for every clock. The lane clocks and ``host_clk`` are
asynchronous to everything else and to each other. The host data registers
launch on rising ``tx_clk2x`` edges and ``tx_clk`` toggles on falling ones,
so each ``tx_clk`` edge sits in the middle of a 12.8 ns data eye. The host
needs 2.5 ns of setup and hold, so about 3.9 ns are left on each side for the
pads, the board load and the skew between the host outputs.

In scan shift (``test_mode`` = 1) a clock mux at the root of every domain
selects the ``core_clk`` pad, which then runs at 25 MHz, and the reset
synchronizers are bypassed. Ten chains each run from ``scan_in[i]`` through
``u_quad0`` to ``u_quad3`` and then the top segment to ``scan_out[i]``.
Every level splits its scan flops into ten equal segments. A lockup latch
ends each partition segment and marks each change of clock tree inside a
level. The top segment ends in a rising-edge flop beside the south pads,
because a latch there would drive ``scan_out`` half a cycle late: the output
must settle by 40 - 16 - 1.2 = 22.8 ns, and a latch opening at 20 ns plus the
4.5 ns of a 10 pF pad misses that before any clock tree.

Board-side drive
~~~~~~~~~~~~~~~~

Every input enters through an ``sg13g2_IOPadIn``, whose pin presents
0.22 pF in the kit's Liberty at every corner. The 70 x 70 um bond pad over
the pad cell, the bond wire, the package and the board trace belong to the
board: the sender charges them, and the chip is timed from the edge that
arrives at the pad pin. The extracted parasitics of both the layout flow and
sign-off therefore leave the net from a port to its pad out, so that timing
sees the pad's own 0.22 pF. (The layout tool's extractor makes 1.6 pF of the
bond pad's stacked pin layers on that net, where the metal is one plate of
about 0.1 pF, so the flow writes the parasitics of routed nets only.)

Two sender models bound what the board may deliver at a pad pin. The slow
one, an ``sg13g2_buf_1`` driving the pin, is the sign-off case: the
constraints of both modes and sign-off at both levels use it for every
sender (sensor, host, clock sources and tester). The fast one, an
``sg13g2_buf_4``, is timed as a second case on the same routed layout by
``make board-edge``, which is one of ``make signoff``'s own checks and must
pass too. The board must keep every input edge at the pad pin inside the
window that the two models span (transition times as the kit's Liberty
measures them):

=========  ======================  ======================
Corner     Rising edge at the pad  Falling edge at the pad
=========  ======================  ======================
slow       0.53 to 2.04 ns         0.41 to 1.56 ns
typical    0.34 to 1.31 ns         0.25 to 0.94 ns
fast       0.22 to 0.84 ns         0.17 to 0.65 ns
=========  ======================  ======================

The pad passes a rising edge in about 0.15 ns at the slow corner whatever
its slope, but its falling delay grows by about 0.55 ns for each ns of
input transition. A path launched and captured on the same edge of one
clock does not see this, because the pad is common to both ends and the
timer's reconvergence credit removes it. Three things do, and each is
judged at both sender models.

The lane window at the partition pins. Data and ``lane_clk`` leave the
chip's pins 3.0 to 7.0 ns apart (both edges), but each passes its own pad,
and a falling data edge meets a rising clock edge, or the reverse. For
every lane we take the earliest data arrival after a clock edge less that
edge's latest arrival, and the latest data arrival less the next edge's
earliest, at the first cells inside the partition, on the flat chip with
its derates (``make lane-window`` and ``make board-edge``,
``scripts/lane_window.tcl``; run R21):

=========  ====================  ====================
Corner     Slow sender           Fast sender
=========  ====================  ====================
slow       1.567 to 8.482 ns     2.266 to 7.784 ns
fast       2.423 to 7.598 ns     2.699 to 7.322 ns
=========  ====================  ====================

The slow sender at the slow corner gives the narrowest window, so the
partition's lane budget is 1.4 to 8.6 ns after each edge. Like the window,
it counts from ``lane_clk`` at the partition pin, so the partition's timing
adds its own lane clock mux and tree at the capture side. It holds the
window with 0.17 ns to spare at the early end and 0.12 ns at the late
end. Release 1.1 used 2.5 to 7.5 ns (a flat 0.5 ns for the pads and
wires), which even the fast sender breaks at the slow corner (2.27 to
7.78 ns on R11's layout).

The duty cycle at the registers. The ``core_clk`` pad delays the falling
edge more than the rising one, so the low phase inside the chip is shorter
than at the pin. Over every register, taking the latest opening edge and
the earliest closing one as the pulse-width check does, the phases are
these (func mode, 6.4 ns period, run R21). The slow sender leaves a low
phase of about a quarter of the period at the slow corner:

=========  ==============  ===================  ===================
Corner     Sender          High phase           Low phase
=========  ==============  ===================  ===================
slow       slow sender     3.401 to 3.720 ns    1.447 to 1.655 ns
slow       fast sender     3.262 to 3.581 ns    2.134 to 2.342 ns
fast       slow sender     3.269 to 3.417 ns    2.464 to 2.562 ns
fast       fast sender     3.203 to 3.350 ns    2.737 to 2.834 ns
=========  ==============  ===================  ===================

In ``shift`` the same pad runs at 40 ns, and the low phase loses the same
amount out of 20 ns. The lockup latches, the clock gates and the pulse
widths are judged at these phases in both modes by the flat timing: the
latches and gates by their setup and hold checks, the pulse widths by the
kit's Liberty minimums (worst slack +1.452 ns in ``func`` at the slow
corner, at the record queue's holding register ``u_record_queue.hold``: a
low phase of 1.739 ns against 0.287 ns; run R21).

Half-cycle scan paths. A lockup latch opens on the low phase and the
register after it captures on the next rising edge, so the path has the
low phase alone. The kit's scan flops check setup on ``SCD`` whatever
``SCE`` holds, so the timer keeps these paths in ``func``, where
``scan_en`` is 0 and ``SCD`` is never captured. With slow edges the top
segment's latch into the scan input of the ``tx_clk_toggle`` reset
synchronizer failed by 0.565 ns on R11's layout. The ``func`` constraints
of the chip therefore drop setup on the scan data inputs that the top's
lockup latches on ``core_clk``, ``tx_clk2x`` and ``tx_clk_toggle`` feed
into flops on the same clocks (five pins in R21, listed by query), and on
nothing else. Hold on those inputs stays timed in both modes. In R21 the
five pins keep at least +0.599 ns of hold slack in ``func`` at the slow
corner and +0.191 ns at the fast one, on the flat chip with the sign-off
command's extraction. The evidence that the chains carry no data while
``scan_en`` is 0 is the chip bench's ``scan_noise`` run and ``make
scan-noise`` on the routed netlists of both levels. The partitions'
lockup latches keep their setup checks, which pass in the flat timing
with both senders (0.84 ns or more at the slow corner with the slow
sender in R15; not measured alone on R21's layout).

``make lockup-sce`` (one of ``make signoff``'s own checks) proves the
exception on the chip's routed database. It takes the pins as the ``func``
constraints collect them on that database and follows each flop's ``SCE``
back through the netlist. Only buffers, delay cells and an even number of
inverters may stand between ``SCE`` and the core side of the ``scan_en``
input pad, and the pad's pin must be the ``scan_en`` port. The check then
asks the timer whether the constraints hold ``scan_en`` at 0, and reads in
the kit's Liberty at the slow, typical and fast corners that the pad passes
its input unchanged and that the flop's next state, ``(SCE*SCD)+(!SCE*D)``,
does not depend on ``SCD`` while ``SCE`` is 0. On the database of R21 the
five pins are on five ``sg13g2_sdfrbpq_1``, each behind 14 to 27 cells of
the ``scan_en`` tree with 4 or 6 inverters among them. The proof is
logical and stops at the chip's ``scan_en`` pin. It
takes the database's connectivity as the layout's, which LVS checks, and
the Liberty function as the cell's behaviour, so coupling inside the cell
from a switching ``SCD`` is outside it. It does not show that the board
keeps ``scan_en`` low in functional operation, and it leaves hold on these
pins and the partitions' lockup latches to the timing checks.

The lane clocks capture on falling edges too, so the board's edge rate is
part of their 3.5 ns insertion budget: 2.32 ns at the slow corner with
the slow sender and 1.70 ns with the fast one (run R21).

Resets
~~~~~~

``rst_n`` asserts asynchronously everywhere and is released through a
two-stage synchronizer in each domain of each level. A lane, the output path
and the host receiver can each be reset alone (see the interface page for
what each reset clears and what the other side sees). A reset of either side
of a Gray-coded FIFO resets both sides, the far one through its own
synchronizer, and the FIFO reads empty until both are out of reset.
``rst_n`` is the only asynchronous reset. The lane, output and break
resets act as synchronous clears, so a register that one of them leaves
alone, such as the lane's drop and gap counts, never sees its inputs
change between two edges of its clock. The lane reset reaches the lane
side two or three ``lane_clk`` cycles after the core side, through a
two-stage synchronizer.

Partition datapath
------------------

Lane capture samples the four data inputs on both edges of ``lane_clk``, and
``lane_frame`` on the rising edge, in registers at the west pins, assembles 16-bit words and writes them into the
256-word lane FIFO (two-port SRAM, port A on ``lane_clk``, port B on
``core_clk``, Gray pointers through two-stage synchronizers). The decoder on
the core side turns words into events. It decodes header words ahead while
it emits the events of a vector, so a repeated group of TIME, ROW, BASE and a
12-event VECTOR still gives one event every 8 cycles.

A word that finds the FIFO full is dropped. The write side then drops until
128 places are free and stores one gap word, after which the decoder waits
for new ROW, TIME and BASE words. The hysteresis matters in a long overload.
Without it, every read of four words lets in a gap word and three words that
cannot make an event, and reading those costs about 0.25 cycles an event.

Time surface and frame schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 64-bit surface word holds four pixels of one row, and word w of row y lives
in bank (y + w) mod 4. A patch covers rows y - 4 to y + 4 and words w - 1 to
w + 1, and this skew puts reads of class k = (dy + dw) mod 4 on bank
(b0 + k) mod 4, where b0 is the event's own bank. For an interior event the
classes hold 7, 7, 6 and 7 of the 27 words. A frame is 8 cycles: cycle 0
takes the write-back of the event admitted two frames earlier, which is free
on every bank, and cycles 1 to 7 take the reads, one per class and cycle.

Only the words that a circle or the 5 x 5 uses are read. Row y + dy uses
columns x - m to x + m, with m = 1, 2, 3, 4, 4, 4, 3, 2, 1 from dy = -4 to 4,
so word w is always read, word w - 1 only when m >= q + 1 and word w + 1 only
when m >= 4 - q, where q = x mod 4. Every phase reads 21 words, 6, 5, 5 and 5
by class. So even when every event lands on one bank, that bank has at least
one free slot in each frame, and the scrubber gets its read and its write on
every bank within two frames. The read order of each class is:

=====  =======  =======  =======  =======  =======  =======  =======
Class  Cycle 1  Cycle 2  Cycle 3  Cycle 4  Cycle 5  Cycle 6  Cycle 7
=====  =======  =======  =======  =======  =======  =======  =======
0      (-4, 0)  (-3,-1)  (-1,+1)  (0, 0)   (1,-1)   (3,+1)   (4, 0)
1      (-4,+1)  (-3, 0)  (-2,-1)  (0,+1)   (1, 0)   (2,-1)   (4,+1)
2      (-3,+1)  (-2, 0)  (-1,-1)  (1,+1)   (2, 0)   (3,-1)   \-
3      (-4,-1)  (-2,+1)  (-1, 0)  (0,-1)   (2,+1)   (3, 0)   (4,-1)
=====  =======  =======  =======  =======  =======  =======  =======

Entries are (dy, dw); a word that the phase does not need, or that is
clipped, leaves its slot to the scrubber. A read issued in cycle c has its
data in the register at the bank's pins in cycle c + 2 and in the class bus
register in cycle c + 3, when the patch register loads its reduced value.

The scrubber reads a word in a free slot, restamps each pixel that is AGE_LIMIT
or more ticks older than the reference time to that time minus 16,384, and
writes the word back with a bit mask in a later free slot on the same bank. Pixels that an event
wrote after the scrubber's read are left out of the mask. A bank has 256
words and at least one read and one write slot every two frames, so a sweep
takes at most 4,096 cycles (26 us), against the 16,384 ticks (16 ms) that a
restamped pixel takes to wrap back into the fresh range. The reference time
is the timestamp of the oldest event that may still read the surface, or the
decoder's time once the lane is quiet (the interface page, section Time surface); a
later time would let the scrubber restamp a pixel that a waiting event still
sees as recent.

Event pipeline
~~~~~~~~~~~~~~

Cycles count from the admission of the event (cycle 0, frame cycle 0).

=============  ============================================================
Cycle          Step
=============  ============================================================
0              event admitted and handed to the next engine in turn, which
               holds its time and bounds
1 to 7         bank reads
3 to 9         read data in the registers at each bank's pins
4 to 10        class bus registered, each stamp reduced in the engine, and
               the reduced value loaded into its patch register
10             hazard forward of the previous event's timestamp into the
               matching patch register, the centre included, with priority
               over that cycle's load
11 to 15       arc tests on both circles and the plane fit
16             write-back of the event's own pixel (frame cycle 0), and the
               corner decision and flow at the result port
=============  ============================================================

Every event takes exactly 16 cycles to its write-back and to its result,
within the required 20. The next event reads its patch in cycles 9 to 15 of
this one, before the write-back, so the hazard window holds exactly one
event, the previous one. The event after that reads after the write-back and
needs no forward.

The class bus is registered once more between the bank pins and the
engines, and both engines share that register. No arithmetic goes between
the bank pins and that register, because the bank flag into the load
selects was the partition's worst path in release 1.0. Behind it each engine has one
reduction unit per bus lane, 16 in all, which compares the arriving stamp
with the event's time, AGE_LIMIT and FRESH_WINDOW. A circle pixel keeps a
fresh flag, a 5 x 5 pixel keeps a 14-bit age that is 0 when stale, and the
four pixels on both keep both. The patch registers therefore hold 372 bits
an engine, where release 1.0 held 855 bits of full timestamps and tested
every pixel's age in one compute stage. That is most of the area recovered
in the engines for release 1.1.

A clipped pixel is known from its position and reads as not fresh and age
0 whatever the bus carries. Its word arrives as zero, which would reduce to
a valid age whenever the event's time is below AGE_LIMIT.

Because of the extra register, the words of the bottom row (dy = +4) are
read in cycle 7 and load in cycle 10. The forward must not come before
them, so it is in cycle 10 and wins over that cycle's load. It passes
through a reduction unit of its own with the same rule, so a forwarded
pixel reads exactly as one from a bank, and the window entry lives until
cycle 18 of the event that it holds. The plane sums are formed in the
compute stages from the finished patch. A sum built up as words arrive
would count a forwarded pixel twice.

Engine clock gating
~~~~~~~~~~~~~~~~~~~

Each engine runs on its own gated copy of ``core_clk``. The gate is enabled
in the cycle in which an event is admitted to that engine and in every
cycle in which the engine holds an event, and the gate cell samples its
enable while the clock is low. The gated clock of an engine therefore rises
at exactly the core clock edges that end cycles 0 to 16 of each of its
events, 17 edges an event, and at no other edge while ``scan_en`` is 0. An
engine that holds no event sees no edge at all. At full rate an engine is
given its next event in cycle 16 of the one before, and the last edge of
one event is the first of the next, so its clock then runs without a gap.
While ``scan_en`` is 1 the gate is open on every edge.

No port of the partition shows the gate, since an extra edge leaves an
idle engine's phase at 0 and its next event loads every register that its
result reads. The rule is therefore checked where the gated clock can be
seen, in the engine unit testbench, which counts the edges of each engine's
clock in every cycle.

Top datapath
------------

The merge takes the four result streams, counts events and corners per
partition, adds the quadrant offset and passes corners to the tracker,
round-robin, one every two cycles. Four partitions give at most four corners
in 8 cycles, which is exactly the merge rate. The tracker keeps the 64 track
positions in registers and the flows in the 64 x 64 SRAM, updated
read-modify-write with a bypass for back-to-back updates of one track.

A corner enters the tracker every other cycle, so its nearest-match search
takes both cycles of its slot. 32 key units key the first half of the
tracks in one cycle and the second half in the next, and each half's keys
are reduced to their best in the cycle after they are formed. The two
tracks of a key unit swap registers every cycle, so each key starts at a
register with no select ahead of it. Because the search takes a cycle more
than a single-cycle one, the keys of a corner can miss the position writes
of both corners ahead of it: those two tracks are masked in the reduction
and offered again at their new positions when the choice is made. The
track that the corner just ahead takes is known only as the first half is
reduced, so each group of 16 keeps its best and its second key, and the
second stands in where the best is that track. A record leaves the tracker
seven cycles after its corner enters, one more than in release 1.0; the
records and their order are unchanged. Release 1.0 keyed all 64 tracks at
once into 512 key registers.

Records go into the 256 x 32 record queue, two words
each. The serializer sends a record every 16 core cycles (102.4 ns), so the
host link carries 9.8 million records a second, which is the bound on the
corner rate that the host sees. The host receiver runs on ``host_clk`` and
passes good requests to the core through a 16-entry Gray-coded FIFO that is
written as a packet arrives and committed only when its check word is good.

Memories
--------

=========  ====================================  =====  ==============  ========================
Level      Macro                                 Count  Use             Clocks
=========  ====================================  =====  ==============  ========================
partition  ``RM_IHPSG13_2P_256x16_c2_bm_bist``   1      lane FIFO       A ``lane_clk``, B core
partition  ``RM_IHPSG13_1P_256x64_c2_bm_bist``   4      surface banks   ``core_clk``
top        ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      track flows     ``core_clk``
top        ``RM_IHPSG13_2P_256x32_c2_bm_bist``   1      record queue    ``core_clk``, both ports
=========  ====================================  =====  ==============  ========================

That is 5 macros in each partition and 22 in all. Each macro sits behind a
wrapper with ``A_DLY`` and ``B_DLY`` tied to 1 and the BIST port off. The read
access is about 5.2 ns at the slow corner against 6.4 ns, so every read data
output goes straight into a register at the macro's pins.

Floorplan
---------

The partitions are stacked north to south in lane order as strips of about
1:3.7, west-aligned, with 30 um channels between them and at the north and
south ends of the stack. The top region runs the full core height east of
them at 64% utilization. Inside a strip the data flows west to east: lane
pins and capture registers at the middle of the west edge, the FIFO macro
just east of them (R90, pins east), the four banks in two columns, the north
pair in R0 along the north edge and the south pair in MX along the south
edge, so that all bank pins face the band between them where the patch
registers and engines sit, and the result registers at the east pins. The
banks block Metal1 to Metal4, so only Metal5 crosses them.

Two kinds of register are fenced in the strip, because the placer drew
them far from the macros they serve. Each bank's 60 read data registers
stand in a 12 um strip just past the bank's keep-out along its pin edge,
since the read access leaves little of the cycle. Each scrubber's
registers stand in a 60 x 40 um fence at the middle of its bank, past the
read data, since its stale test and pointer update take about 5 ns from
the bank's data.

Sizes
~~~~~

The partition strip was first estimated at 1,971 x 533 um (1.05 mm2). Less
its macros (430,243 um2) that leaves 16 um2 per cell at 65%, while in
release 1.0 the patch and bank output registers alone, as 73 um2 scan
flops, took about 208,000 um2 of it. The strip is therefore sized from the
first synthesis with scan, at 1:3.7 and 65% of the rows that can hold
cells; runs/ records the measured area and the resulting strip, core and
die.

The outline as derived by the floorplan scripts from the synthesized
netlists of release 1.1 (run R11):

- Partition: 396,196 um2 of cells counted as scan flops, over 0.65, plus
  430,243 um2 of macros and 63,173 um2 of rows cut round them (16 um
  beside each macro, 10 um on its pin side, and the gap between the bank
  columns), is 1,102,947 um2. At 1:3.7 that is 546.0 um high, rounded up
  to 145 rows of 3.78 um: a core of 2,028.00 x 548.10 um (1.112 mm2), and
  with a margin of two rows and 16 sites, a strip of 2,043.36 x 563.22 um
  (1.151 mm2).
- Chip core: four strips and five 30 um channels, 2,402.88 um, rounded
  down to 635 rows: 2,400.30 um high. The top region holds 552,942 um2 of
  top cells with scan at 64% plus the two SRAMs (146,756 um2), 421.1 um wide
  over that height. With the strip and one channel the core is 2,494.56 um
  wide (5.99 mm2).
- Die: the core plus 360.32 um on each side (the pad ring 140 um inside
  the die edge, 180 um pads, and 40.32 um for the core ring), 3,215.20 x
  3,120.94 um (10.03 mm2), against 11.47 mm2 in release 1.0 and the plan's
  first estimate of 6.8 mm2.

Release 1.4's top synthesizes to 554,109 um2 of cells with scan (run
R21), so the same steps give a top region 421.8 um wide, a core of
2,495.52 x 2,400.30 um and a die of 3,216.16 x 3,120.94 um (10.04 mm2).

The west side sets a floor on the core height. Each lane's six signal
pads and one supply pad make a group of 570 um (seven 80 um slots and a
filler gap beside the supply pad), and the four groups with a filler gap
between them need 2,310 um of pad row. The pad row is the core plus the
40.32 um core ring at each end, so the core must be at least 590 rows (2,230.20 um)
high. In release 1.1 the stack (2,400.30 um) is higher, and the strips'
pitch (593.22 um) leaves 23 um between the groups, each centred on its
partition. The floorplan pushes pad groups apart wherever they would touch
and stops where a row is too short for its pads. On the east side the host
group of 20 pads (1,650 um with its gaps) stands below the SRAMs with
3 um to spare.

Power
-----

Partitions route on Metal1 to Metal5 and carry their grid on TopMetal1
(vertical straps, supply pins on TopMetal1) with Metal5 stripes across the
banks' Metal4 supply pins. The top routes up to TopMetal1 and puts its grid
on TopMetal2 (horizontal straps and a core ring), which joins the partitions'
TopMetal1 pins by vias, and adds vertical TopMetal1 straps in the top region
that drop to the rails and to the rotated SRAMs' pins. Where two TopMetal2
lines wider than 5 um run side by side for more than 50 um they are kept 5 um
apart. The static drop budget of 3% per rail is split into 1% inside a
partition and 2% from the pads to the partition pins and top cells, since
the drops of the two levels add.
