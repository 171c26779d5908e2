Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. A second review of the plan added six cases, and the plan of
release 1.1 was reviewed once more before its RTL. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. ``runs/index.rst`` lists the runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reads fill frame cycles 1 to 7 with 7, 7, 7 and 6 reads per bank, so a
       write-back at cycle 18 to 20 meets a read on a busy bank in three
       cases out of four (event at (10, 20) writing bank 3 against an event
       at (30, 40) reading bank 3 in all seven cycles).
     - high
     - The write-back moves to cycle 16, frame cycle 0, which is free on
       every bank. The decision keeps its own fixed latency L = 16. The
       hazard window then holds the previous event alone.
     - Surface-pipeline model; partition bench run ``hazard`` with the
       one-access-per-bank and reads-by-cycle-7 assertions;
       ``latency_cycles`` in every run.
   * - 2
     - A dropped FIFO word is invisible to the decoder: with row 13 dropped
       between two column and mask pairs, row 13's events land in row 12,
       and a dropped TIME word stamps later events with a stale time.
     - high
     - After a drop the write side stores a reserved gap word; the decoder
       makes no event after it until new ROW, TIME and BASE words arrive.
     - Partition bench run ``overflow`` (a line-rate burst of over 2,000
       core cycles, every result scoreboarded).
   * - 3
     - A 16-nibble packet held ``rx_frame`` high for exactly the 16 cycles
       of a break, and a break reset only the write pointer of the host
       FIFO, so the core could replay stale entries.
     - high
     - Packets are at most 64 nibbles, a break is 256 cycles of
       ``rx_frame`` high, and a reset of either side of a Gray FIFO resets
       both sides; the FIFO reads empty until both are out of reset.
     - Packet model; chip bench runs ``packets`` (maximum-length write and
       read-back) and ``break``; the sign-off crossings check.
   * - 4
     - A lockup latch at the end of the last partition segment drove
       ``scan_out`` half a cycle late: 24.5 ns against the 22.8 ns that
       shift mode allows, before any clock tree.
     - high
     - Chains run through the four partitions first and end in the top
       segment, whose last register is a rising-edge flop beside the south
       pads.
     - Chip-level timing in ``shift``; the scan flush simulation.
   * - 5
     - The surface has no empty value and is not cleared after reset, so
       the first patch reads X and a cleared pixel looks fresh once in
       every wrap.
     - medium
     - After reset the surface is written relative to the first TIME word
       before any event is admitted; the scrubber restamps stale pixels.
     - Four-state reset simulation; partition bench run ``wrap`` across two
       timestamp wraps.
   * - 6
     - A strip of 1.05 mm2 cannot hold the partition at 65%: the patch and
       bank output registers alone take half of it as scan flops.
     - high
     - The strip is sized from the first synthesis with scan, at 1:3.7 and
       65%.
     - First synthesis with scan; the utilization script on the placed
       partition.
   * - 7
     - Four strips of 533 um and three channels (2,222 um) did not fit a
       core of 2,190 um, and the edge pads' nets had no channel.
     - medium
     - The core is the stack with 30 um channels between strips and at
       both ends; each edge pad sits over its destination.
     - The floorplan check (partitions inside the core, channels at most
       30 um); chip global route of the edge pad nets.
   * - 8
     - Rotated, the two top SRAMs (1,487 um) left 703 um of the east edge
       for 16 host pads that need 1,280 um.
     - medium
     - Both SRAMs stand side by side at the north end of the top region.
     - The chip floorplan script; the floorplan check of macro
       orientation and pin sides.
   * - 9
     - A grid on TopMetal2 alone runs parallel to the rows and cannot reach
       the rotated SRAMs' supply pins.
     - medium
     - Vertical TopMetal1 straps in the top region drop to the rails and
       to the SRAM pins.
     - Sign-off grid and macros checks at chip level.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Restamping an old pixel to half a wrap behind changes the order of
       old pixels, so corners and flow would depend on the scrubber's phase.
     - medium
     - Every pixel at or past AGE_LIMIT is stale: never fresh in the arc
       test and left out of the plane fit, whatever its value.
     - Model and partition bench (the model has no scrubber, so any phase
       effect fails a run); surface-pipeline model.
   * - 2
     - The surface was initialized before the sensor's time was known, so
       pixels that never fired looked 16 ticks old.
     - medium
     - Initialization waits for the first TIME word after ``rst_n`` or a
       lane reset and writes every pixel relative to it.
     - Partition bench runs ``lane_reset`` and ``wrap``.
   * - 3
     - In a long overload each read of four words let the write side store
       a gap and three words that cannot make an event, costing about 8.25
       cycles an event.
     - medium
     - After a drop the write side keeps dropping until 128 places are free;
       the decoder decodes the next words while it emits a vector.
     - Partition bench run ``overflow`` with ``cycles_per_event``.
   * - 4
     - After a packet with a bad check, the expected sequence number was
       undefined, so one bit error could lock the host out.
     - medium
     - A packet with a good check but the wrong number is drained, counted
       as SEQUENCE and sets the expected number to its own plus one; it is
       0 after ``rst_n`` and after a break.
     - Packet model; chip bench run ``packets``.
   * - 5
     - Clipped patch pixels had no defined value; counting them as old made
       straight edges at the quadrant seams into corners.
     - medium
     - Clipped pixels are neither fresh nor stale; an arc whose neighbour is
       clipped fails, and the plane fit leaves them out.
     - Partition bench run ``edges``.
   * - 6
     - Events that all hit one bank took all eight of its slots in every
       frame and starved the scrubber there.
     - medium
     - Words that neither circle nor the 5 x 5 uses are not read; one of
       them is always on the event's own bank.
     - Partition bench run ``hazard`` (32 events on one bank across two
       age limits); surface-pipeline model.

Review of the release 1.1 plan
------------------------------

Release 1.1 takes the engines' per-pixel age tests, their 15-bit patch
registers and the tracker's 64 parallel key units out of the design without
changing its function. The plan for that was reviewed by reading it against
the requirements and the level benches, which are locked for the release.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - An age reduction on the class bus puts a 15-bit subtraction and two
       compares on the partition's worst path, which then misses 6.4 ns. A
       register on the bus moves the last loads, pixels (0, +4) and
       (+-1, +4), to cycle 10, after a cycle-9 forward, so a back-to-back
       pair at offset (0, +4) reads the stale bank value.
     - high
     - The bus is registered once, shared by both engines, and 16
       reduction units an engine sit behind it. The patch loads in cycles
       4 to 10, and the forward moves to cycle 10 with priority over that
       cycle's load, through a reduction unit of its own.
     - Partition bench run ``hazard`` (every circle and 5 x 5 offset as a
       back-to-back pair); unit bench ``evcat_quad_engine`` (252 pairs,
       every offset at every column phase, the radius-4 outer rows at two
       age limits); surface model faults 8 to 10; the partition's setup at
       the slow corner on the bus and reduction paths (runs/).
   * - 11
     - Plane sums accumulated while the patch loads count a forwarded
       pixel twice: with A then B at (+1, 0) and AGE_LIMIT 300, B's bank
       read gives age 150 and the forward 0, and the sum has already added
       150. A zero word at a clipped position reduces to age t_event, which
       is in range whenever t_event is below AGE_LIMIT.
     - high
     - The plane sums stay in the compute stages, from cycle 11. A clipped
       pixel reads as not fresh and age 0 whatever the bus carries.
     - Partition bench runs ``hazard`` and ``edges``; unit bench
       ``evcat_quad_engine`` (clipped pixels at every quadrant edge and
       corner after fresh patches, events at t = 90, 280 and 900 after
       reset); unit bench ``evcat_event_math``.
   * - 12
     - A two-cycle key search misses the position write of the second
       corner ahead. With track 3 at (55, 20) and TRACK_RADIUS 8, corner k
       at (62, 20) moves it, corner k+1 at (120, 10) takes another track,
       and corner k+2 at (62, 26), 6 from track 3, is keyed against
       (55, 20), 13 away, and starts a new track.
     - high
     - The search masks the tracks of both corners ahead and offers them
       again at their new positions. The positions reach the key units
       from registers, with no select ahead of the key.
     - Unit bench ``evcat_tracker_search`` (the sequence for every track
       number, plain and mirrored, both corners ahead moving tracks, a
       half's best taken by the corner just ahead or two ahead, one track
       moved by both corners ahead, ties, full-rate random streams, every
       record seven cycles after its corner); chip bench runs ``tracks``
       and ``track_search``; chip setup at the slow corner (runs/).
   * - 13
     - A host request FIFO shrunk to the longest packet (six entries)
       accepts about five writes while the output path is held, so the
       chip's queue and counters runs fail, and six entries break the
       one-bit steps of its 5-bit Gray pointers at the wrap.
     - high
     - The FIFO keeps its 16 entries, as the interface page states.
     - Chip bench runs ``queue`` and ``counters``.
   * - 14
     - Merge queues sized from the mean corner rate drop corners after a
       read reply: with a corner from every partition each frame, a reply
       takes one tracker slot, a backlog of one never drains, and a queue
       of one drops the next corner.
     - high
     - Each merge queue keeps its four entries, as the interface page
       states.
     - Unit bench ``evcat_merge`` (four partitions' corners every frame with
       replies between them, every drop checked against the corners ahead
       of it); chip bench run ``counters``.

One more fault in the plan turned up while the tracker's RTL was written,
not in the review. It is kept here with the others.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Reducing the first half of the keys to a single best fails when the
       corner just ahead takes that track, since its choice is made in the
       cycle of that reduction and cannot be masked there. Tracks A at
       (50, 50) and B at (44, 50), TRACK_RADIUS 8: corner k-1 at (57, 50)
       takes A, and corner k at (48, 50), 4 from B, starts a new track.
     - high
     - Each group of 16 keeps its best and its second key; a cycle later
       the second stands in where the best is the track just taken.
     - Unit bench ``evcat_tracker_search`` (best taken one and two ahead,
       21 track pairs in both halves, plain and mirrored); the bench fails
       on the tracker without the second key.


Release 1.2 changed the sender model, the constraints and the budgets
derived from them, not the architecture, and its plan had no review of its
own. Two faults in the earlier plans turned up while it was closed, and a
third, in the RTL, after its closing run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The partition's lane budget of 2.5 to 7.5 ns left a flat 0.5 ns for
       the pads and wires, but the input pad delays a falling edge more
       than a rising one, and a falling data edge meets a rising clock
       edge. On R11's layout even the fast sender gave 2.27 to 7.78 ns at
       the partition pins at the slow corner (R14), and on the layout of
       release 1.2 the slow sender gave 1.520 to 8.450 ns (R17) and 1.570
       to 8.470 ns (R19).
     - medium
     - The lane window is derived from the flat chip for both senders at
       both corners, and the partition takes 1.4 to 8.6 ns.
     - ``make lane-window`` and ``make board-edge`` (each lane's window
       against the partition's budget, both senders, slow and fast); the
       self-test fails on the old budget.
   * - 17
     - A lockup latch into the next scan flop's SCD is a half-cycle path
       that the timer keeps in ``func``, since the kit's scan flops check
       SCD whatever SCE holds. The pads shorten the low phase of
       ``core_clk`` with slow edges, and the top's latch into the
       ``tx_clk_toggle`` reset synchronizer failed by 0.565 ns with the
       slow sender.
     - high
     - ``func`` drops setup on the SCD pins that latches on ``core_clk``
       and its divided clocks feed, listed by query, and keeps their hold.
     - Chip bench run ``scan_noise`` and ``make scan-noise`` on the routed
       netlists (the chains carry no data while ``scan_en`` is 0);
       ``make lockup-sce`` on the routed chip (each excepted flop's SCE
       reaches the ``scan_en`` pad through buffers and inverters only, and
       its next state ignores SCD while SCE is 0); sign-off with the slow
       sender, and flat timing with both senders (``make flat-timing``,
       ``make board-edge``).
   * - 18
     - After a reset the surface is to be written with the first TIME
       word's time minus 16,384. The scheduler took the stamp from its
       reference time, which follows the decoder's time a cycle late, so
       it wrote the time before that word (0 after the reset, stamp
       0x4000). The engine unit bench passed only through a race in its
       own drive of the time and its valid flag.
     - low
     - The scheduler takes the initial stamp from the decoder's time when
       initialization starts, which is the first TIME word's time, minus
       16,384. Before the fix the stamp was at most 4,095 ticks older than
       the specification's; every pixel was still stale (AGE_LIMIT is below
       16,384) and the first sweep restamped it, so no port showed the
       difference.
     - Engine unit bench in both simulators (``make unit``, ``make
       unit-verilator``), which failed on the old RTL and passes on the
       fixed one (on the working tree of 20a9c64, before run R19). The
       closing run R19 signed off the fixed RTL but runs no unit bench.

Release 1.3 mends three faults found in release 1.2 after it was closed.
Each changes the RTL or the constraints, so both levels were laid out and
signed off again in run R20.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - An output reset written while a record is on the host link cut it.
       The serializer's clear had priority over a record in progress, so
       the corner record 0x480c60796c000000 left as 48, 0c, 60 and five
       zero bytes, framed like a good record, or ``tx_frame`` was high for
       one byte only. The link has no check word or length, so the host
       cannot tell.
     - high
     - The output reset acts on the serializer only between records. A
       record or read reply that has started leaves whole, and no record
       starts while the reset is asserted.
     - Output unit bench (``evcat_chip_output``): the output reset at every
       offset of a record on the link, with a monitor that checks every
       record whole and in order. It failed with 49 of 56 trials cutting a
       record before the fix.
   * - 20
     - A lane reset in an overload could leave DROPPED_WORDS or GAP_WORDS
       wrong until ``rst_n``. The lane reset cleared the write side's drop
       state and pointers asynchronously to ``lane_clk``, and they drive
       the enables of the drop and gap counters, which it keeps. An enable
       that changed in the counters' setup and hold window could leave a
       count and its Gray copy apart (the count stepping from 0111 to 1111
       while its Gray copy kept gray(7)), and the core then added 9 for
       the next drop.
     - medium
     - The lane reset bit crosses into the lane domain through a two-stage
       synchronizer and clears the write side synchronously, so the
       counters' enables change only at a ``lane_clk`` edge. The only
       other asynchronous reset in the RTL of either level is ``rst_n``,
       which the synchronizer of every domain asserts at once.
     - Lane unit bench (``evcat_lane``): the lane reset at every phase of
       the word period in an overload and aimed at the gap word, with the
       counter bits taking their old or new value at random after an
       edge whose enable moved inside a 300 ps window. It failed with 30
       errors before the fix. The ``lane_enable`` proof holds on the new
       lane, and sign-off's crossing check lists the new synchronizer.
   * - 21
     - The partition timed its lane inputs from the mean clock arrival at
       its registers, while the specification derives the 1.4 to 8.6 ns
       budget at the pins. The hold check on the lane inputs was
       optimistic by the partition's lane clock insertion, and ``make
       lane-window`` compared a pin-to-pin window with a budget in another
       reference.
     - medium
     - The lane inputs count from ``lane_clk`` at the partition pin, in the
       constraints and in the sign-off configuration.
     - Partition sign-off of run R20, timed against the pins; ``make
       lane-window``, which now also fails on a lane budget that does not
       count from the pins (self-test).

Release 1.4 mends one fault found in release 1.3 after it was closed. It
changes the top's RTL, so the top was laid out and both levels were signed
off again in run R21.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 27 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - RECORDS_SENT missed a record that the serializer started at the
       rising edge at which an output reset took effect. ``tx_clk2x`` comes
       from a register on ``core_clk``, so at a shared edge the serializer
       takes the output reset as it was before the edge and starts the
       record, which leaves whole. The queue saw the take one cycle later
       together with the reset and did not count it. With records back to
       back and 24 output resets, RECORDS_SENT read 2,377 after 2,379
       records. A zero-delay simulation of the RTL does not show it,
       because there the divider's edge comes after the core registers
       have changed.
     - low
     - The queue counts every take. The serializer starts a record only
       when it takes one, and a started record always leaves whole.
     - Output unit bench (``evcat_chip_output``), which gives the
       serializer the output reset, ``hold`` and ``hold_full`` from before
       each shared edge, as in the layout, and counts the records taken
       against the records that start on the link. Before the fix it
       counted 509 taken against 513 on the link in the 56 output-reset
       trials.
