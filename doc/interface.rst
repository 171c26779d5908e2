EVCAT interface
===============

This page specifies what is seen at the ports and the registers of both
levels: the partition ``evcat_quad`` and the chip ``evcat_chip``. A testbench
or a reference model can be written from it alone. Times are in core cycles
(6.4 ns) unless a clock is named. Bit fields are written most significant
first.

Sensor lane
-----------

Each lane carries 16-bit sensor words on ``lane_data[3:0]`` and ``lane_frame``,
sampled on both edges of ``lane_clk`` (50 MHz, 8 bits per cycle). A word takes
one ``lane_clk`` cycle with ``lane_frame`` high and the next with it low:

========================  ==============  =================
Edge                      ``lane_frame``  ``lane_data``
========================  ==============  =================
rising, first cycle       1               word[15:12]
falling, first cycle      1               word[11:8]
rising, second cycle      0               word[7:4]
falling, second cycle     0               word[3:0]
========================  ==============  =================

A word starts at a rising edge with ``lane_frame`` high after a cycle in
which it was low. ``lane_frame`` is sampled on the rising edges only; its
value at the falling edge is not used. ``lane_clk`` runs without pause, and
``lane_frame`` stays low while the lane is idle. Words can follow each other
with no idle cycle, one every 40 ns.

Sensor word format
~~~~~~~~~~~~~~~~~~

The top four bits are the type and the other twelve the payload. Coordinates
are quadrant coordinates, 0 to 63, column x and row y.

======  ===========  ================================================  =========================================
Type    Name         Payload                                           Effect
======  ===========  ================================================  =========================================
0x0     ROW          [5:0] row y; [11:6] ignored                       sets the current row
0x2     SINGLE       [11] polarity; [5:0] column x; [10:6] ignored     one event at (x, row)
0x3     BASE         [11] polarity; [5:0] column base; [10:6] ignored  sets the column base and polarity
0x4     VECTOR       [11:0] mask                                       one event at base + i for each set bit i,
                                                                       lowest i first; then base += 12
0x6     TIME         [11:0] time, low 12 bits                          sets the current time
0xE     GAP          ignored                                           reserved, see below
other   \-           ignored                                           no effect
======  ===========  ================================================  =========================================

An event takes the current time and, for VECTOR, the polarity of the last
BASE. Events whose column is 64 or more (base + i past the quadrant edge) are
discarded without notice. Time is counted in ticks of 1 us in a 15-bit
timestamp that wraps every 32,768 ticks. The TIME word gives the low 12 bits;
the upper 3 bits are kept by the partition and advance by one whenever a TIME
word carries a smaller low part than the one before, so the sensor must send
a TIME word at least every 4,095 ticks. The first TIME word after a reset
sets the upper bits to 0. Only ages (differences modulo 32,768) are ever
used, so this choice is invisible at the outputs.

Validity of the decoder state. After reset, after a lane reset and after a
GAP word, the current row, time and base are invalid. ROW, TIME and BASE each
make their own part valid. A SINGLE word makes an event only when the row and
time are valid, a VECTOR word only when the row, time and base are valid;
otherwise the word is consumed and makes nothing (a VECTOR then leaves the
base invalid).

Lane FIFO and the gap word
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every complete word is written to a 256-entry FIFO. When a word finds the
FIFO full it is dropped and counted in DROPPED_WORDS. The write side then
drops every further word until at least 128 places are free, stores one GAP
word (counted in GAP_WORDS) and resumes with the next word. A GAP from the
sensor itself has the same effect on the decoder.

Partition ``evcat_quad``
------------------------

Ports
~~~~~

All ports except the lane and scan ports are registered inside the partition
on ``core_clk``.

===================  =========  ======  =====================================================
Port                 Direction  Width   Use
===================  =========  ======  =====================================================
``lane_clk``         in         1       lane clock from the sensor
``lane_data``        in         4       lane data, both edges
``lane_frame``       in         1       lane frame, both edges
``core_clk``         in         1       core clock, 156.25 MHz
``rst_n``            in         1       chip reset, active low, asynchronous assertion
``test_mode``        in         1       1 in scan shift: every clock is ``core_clk``
``scan_en``          in         1       scan shift enable
``scan_in``          in         10      scan chain inputs (stitched by the flow)
``scan_out``         out        10      scan chain outputs (0 in the RTL)
``cfg_wr``           in         1       register write strobe
``cfg_rd``           in         1       register read strobe
``cfg_addr``         in         4       register address
``cfg_wdata``        in         16      register write data
``stat_rdata``       out        32      register read data
``evt_admit``        out        1       one-cycle strobe for each admitted event
``evt_valid``        out        1       one-cycle strobe with each result
``evt_x``            out        6       column of the result's event
``evt_y``            out        6       row of the result's event
``evt_t``            out        15      timestamp of the result's event
``evt_pol``          out        1       polarity of the result's event
``evt_corner``       out        1       1 when the event is a corner
``evt_flow_x``       out        13      plane gradient in x, signed
``evt_flow_y``       out        13      plane gradient in y, signed
===================  =========  ======  =====================================================

Results leave in admission order. ``evt_admit`` is high in the cycle after
the event's admission. ``evt_valid`` rises exactly L = 16 core cycles after
``evt_admit`` for the same event, for every event. The result fields are 0
in cycles without ``evt_valid``. At most one event is admitted in any 8
consecutive cycles.

A read: when ``cfg_rd`` is high at the pins in cycle n, ``stat_rdata`` shows
the value that the register at ``cfg_addr`` had in cycle n + 1, from cycle
n + 2 until the next read. A write: ``cfg_wr`` high in cycle n writes
``cfg_wdata`` to ``cfg_addr``, and the new value acts from cycle n + 2. A
read and a write in the same cycle are both done; the read returns the old
value.

Partition registers
~~~~~~~~~~~~~~~~~~~

======  ================  ======  ========  ====================================================================
Addr    Name              Access  Reset     Meaning
======  ================  ======  ========  ====================================================================
0x0     LANE_CONTROL      RW      0         [0] lane reset, held while 1
0x1     AGE_LIMIT         RW      12000     [13:0] ticks; pixels this old or older are stale
0x2     FRESH_WINDOW      RW      1000      [13:0] ticks; younger circle pixels are fresh
0x3     STATUS            RO      0         [0] surface ready, [1] a TIME word seen since ``rst_n`` or the last
                                            lane reset
0x4     DROPPED_WORDS     RO      0         [31:0] sensor words dropped at a full FIFO
0x5     GAP_WORDS         RO      0         [31:0] gap words that the write side inserted
other   \-                \-      \-        writes ignored, reads 0
======  ================  ======  ========  ====================================================================

Counters wrap at 2^32. Bits outside a field read 0.

Time surface
~~~~~~~~~~~~

Each pixel holds a 15-bit timestamp and its polarity. Word w = x / 4 of row y
holds pixels 4w to 4w + 3 (pixel 4w + k in bits [16k + 15 : 16k], timestamp in
the upper 15 bits, polarity in bit 0) and lives in bank (y + w) mod 4 at
address 4y + w / 4.

Initialization. After ``rst_n`` or a lane reset the partition admits no event
until the surface is ready. It waits for the first TIME word with a valid
time, then writes every pixel to that time minus 16,384 with polarity 0 (256
cycles, all banks at once), and sets STATUS[0]. Words that arrive meanwhile
wait in the FIFO.

Age. A pixel's age is (t_event - t_pixel) mod 32,768. A pixel is stale when
its age is AGE_LIMIT or more, and fresh when its age is less than
FRESH_WINDOW and less than AGE_LIMIT. The scrubber visits every word of every
bank over and over in the slots that events leave free, and rewrites each
pixel that is stale against the reference time to the reference time minus
16,384, keeping its polarity. The reference time is the timestamp of the
oldest event that may still read the surface: the event in its read cycles,
else the one waiting for admission, else the one the decoder shows, else the
decoder's current time once no event has been seen for two cycles. A later
time would let the scrubber restamp a pixel that a waiting event still sees
as recent. The scrubber never rewrites a pixel that an event wrote after the
scrubber read the word. At least one slot in every 8 cycles is free on every
bank, so a full sweep takes at most 4,096 cycles, and a pixel is never left
stale for longer than 16,384 ticks, after which it would look fresh.

AGE_LIMIT and FRESH_WINDOW are taken by each event at its admission and by
the scrubber at once. They should be changed while the lane is held in
reset, because a change while events flow can let the scrubber restamp a
pixel under the new limit that an event admitted under the old one still
reads.

Event processing
~~~~~~~~~~~~~~~~

An admitted event (x, y, t, p) writes its own pixel to (t, p) in cycle 16
after admission. Its corner test and flow see the surface as it was after
every earlier event's write, including an earlier event on the same pixel.
They never see their own write. Two events on one pixel therefore give the
second one the first one's timestamp in its patch centre.

The patch covers rows y - 4 to y + 4 and columns x - 4 to x + 4. A pixel
outside the quadrant is clipped: it is neither fresh nor stale, and it is
left out of both tests.

Corner test. Two circles are examined, radius 3 (16 pixels) and radius 4 (20
pixels), with offsets (dx, dy), starting at the top and going clockwise:

- radius 3: (0,-3) (1,-3) (2,-2) (3,-1) (3,0) (3,1) (2,2) (1,3) (0,3) (-1,3)
  (-2,2) (-3,1) (-3,0) (-3,-1) (-2,-2) (-1,-3)
- radius 4: (0,-4) (1,-4) (2,-3) (3,-2) (4,-1) (4,0) (4,1) (3,2) (2,3) (1,4)
  (0,4) (-1,4) (-2,3) (-3,2) (-4,1) (-4,0) (-4,-1) (-3,-2) (-2,-3) (-1,-4)

A circle passes when its fresh pixels form exactly one contiguous arc
(around the circle), the arc's length is 3 to 6 on radius 3 and 4 to 8 on
radius 4, and neither pixel just outside the arc is clipped. The event is a
corner when both circles pass.

Plane fit. Over the 5 x 5 pixels with \|dx| <= 2 and \|dy| <= 2, leaving out
the centre and every clipped or stale pixel, let a = (t_event - t_pixel) mod
32,768 be each pixel's age. Then

- flow_x = sum(dx * a), flow_y = sum(dy * a), each saturated to 13-bit two's
  complement, -4,096 to 4,095, after the whole sum.

For a full patch this is 50 times the least-squares slope of the age
plane, in ticks per pixel. It points toward older pixels, that is against
the motion of the edge, and the normal-flow velocity is -50 flow / \|flow|^2
pixels per tick. The sums are taken exactly before
saturation.

Bank schedule
~~~~~~~~~~~~~

A frame is 8 cycles. Events are admitted only in frame cycle 0. In frame
cycle 0 every bank is free for the write-back of the event admitted 16
cycles earlier. In frame cycles 1 to 7 the reads of the patch's words are
issued: word w + dw of row y + dy (dy = -4 to 4, dw = -1 to 1) goes to bank
(y + dy + w + dw) mod 4. Words that neither circle nor the 5 x 5 uses, and
clipped words, are not read. Row y + dy uses columns x - m to x + m, with m =
1, 2, 3, 4, 4, 4, 3, 2, 1 for dy = -4 to 4, so every column phase x mod 4
reads 21 words, at most 6 on one bank. A slot with no read or write is
offered to the scrubber, which therefore finds at least one slot on every
bank in every frame.

Chip ``evcat_chip``
-------------------

Ports
~~~~~

================  =========  ======  ======================================================
Port              Direction  Width   Use
================  =========  ======  ======================================================
``core_clk``      in         1       core clock, north
``rst_n``         in         1       reset, active low, north
``test_mode``     in         1       scan shift mode, north
``scan_en``       in         1       scan enable, north
``scan_in``       in         10      scan inputs, north
``scan_out``      out        10      scan outputs, south
``lane_clk``      in         4       lane clocks, west, lane n for partition n
``lane_data``     in         16      lane n on [4n+3:4n], west
``lane_frame``    in         4       lane frames, west
``tx_clk``        out        1       forwarded host clock, core_clk / 4, east
``tx_data``       out        8       host data, DDR on ``tx_clk``, east
``tx_frame``      out        1       host frame, DDR on ``tx_clk``, east
``host_clk``      in         1       return-lane clock, 25 MHz, east
``rx_data``       in         4       return-lane data, east
``rx_frame``      in         1       return-lane frame, east
================  =========  ======  ======================================================

Partition n takes lane n and covers columns 64 (n mod 2) to 64 (n mod 2) +
63 and rows 64 (n / 2) to 64 (n / 2) + 63 of the sensor. The merge adds
this offset.

Host output
~~~~~~~~~~~

A record is 64 bits, sent as eight bytes on ``tx_data``, most significant
first, one byte on each edge of ``tx_clk``, starting with a rising edge.
``tx_frame`` is high with the first two bytes and low with the other six.
When no record is waiting, ``tx_data`` and ``tx_frame`` are 0. Records leave
back to back when the queue holds them, one every 102.4 ns. A record that has
started always leaves whole, also when an output reset is written meanwhile.

Corner record:

=========  ======================================================
Bits       Field
=========  ======================================================
[63:62]    01
[61:56]    track number
[55:49]    x, sensor column
[48:42]    y, sensor row
[41:27]    timestamp
[26]       polarity
[25:13]    track flow x, signed
[12:0]     track flow y, signed
=========  ======================================================

Read reply:

=========  ======================================================
Bits       Field
=========  ======================================================
[63:62]    10
[61:48]    0
[47:32]    register address
[31:0]     register data
=========  ======================================================

Only corners make records; every result is counted.

Tracker
~~~~~~~

The tracker holds 64 tracks, each valid or free, with a position (x, y) and
a flow (fx, fy). Corners are taken one at a time in merge order. For a
corner at (X, Y) with flow (FX, FY): among the valid tracks with \|x - X| +
\|y - Y| <= TRACK_RADIUS, the nearest one is taken, the lowest number on a
tie. Its position becomes (X, Y) and its flow ((fx + FX) >>> 1, (fy + FY)
>>> 1), with the sum taken in 14 bits. With no such track, the lowest-numbered
free track is started with (X, Y) and (FX, FY); with none free, the track at
the replacement pointer is restarted so, and the pointer advances by one
modulo 64. The record carries the track's number and its new flow. The
result is exactly that of taking the corners one after another, however
close they come.

Merge. Each partition's corner results wait in a queue of four. The
tracker takes one request in every other cycle; in each such slot the merge
gives it a waiting read reply, or else one corner, searching the partitions
round-robin from the one after the partition last taken. A corner that finds
its partition's queue full is dropped and counted in DROPPED_RECORDS, unless
the queue is popped in that same cycle.

Record queue. 256 words of 32 bits, two words a record. A corner record is
written only while at least 4 words are free, otherwise it is dropped and
counted in DROPPED_RECORDS; the last two words are kept for a read reply. A
read waits until 2 words are free.

Return lane and configuration packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_data[3:0]`` and ``rx_frame`` are sampled on rising ``host_clk``. A
packet is the nibbles of one frame, ``rx_frame`` high throughout, most
significant nibble of each field first:

===========  ========  =================================================
Nibbles      Field     Value
===========  ========  =================================================
0 to 1       header    0xA5
2 to 3       length    total nibbles N, 16 to 64
4 to 5       sequence  0 to 255, one more than the last accepted packet
6 to 7       type      0x01 write, 0x02 read
8 to 11      address   register address
12 to N-5    data      write only: 1 to 6 words of 8 nibbles
N-4 to N-1   check     CRC-16 of nibbles 0 to N-5
===========  ========  =================================================

A read is 16 nibbles. A write of k words is 16 + 8k nibbles and writes
address, address + 1 and so on, wrapping from 0xFFFF to 0x0000. The check
is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no
final XOR, taken over the nibbles four bits at a time, most significant bit
first. Frames are at least one ``host_clk`` cycle apart.

A packet is malformed when, in this order of priority (a frame that ends
before a field is complete fails that field's own check, so a 1-nibble frame
is HEADER and a 5-nibble frame with a good header is TYPE):

=====  ==========  =======================================================
Cause  Name        Failing case
=====  ==========  =======================================================
0      HEADER      the first byte is not 0xA5
1      TYPE        the type is neither 0x01 nor 0x02
2      LENGTH      the length is under 16, over 64, not 16 for a read, or
                   not 16 + 8k (k = 1 to 6) for a write
3      FRAME       the frame ends before N nibbles or goes on after them
4      CHECK       the CRC does not match
5      SEQUENCE    the CRC matches but the sequence is not the expected one
6      OVERRUN     the packet is good but the core has no room for it
=====  ==========  =======================================================

A malformed packet has no effect beyond its count, with one exception: after
a SEQUENCE fault the expected number becomes the packet's number plus one,
so a host that lost a packet is resynchronized by the next good one. The
expected number is 0 after ``rst_n`` and after a break, and advances by one
(modulo 256) with each accepted packet. A frame that is still high after 64
nibbles is drained to its end and counted as FRAME, unless a cause of higher
priority was already found or it becomes a break.

Break. ``rx_frame`` high for 256 consecutive ``host_clk`` cycles is a break.
From the 256th cycle until ``rx_frame`` falls, the receiver and both sides
of the host FIFO are held in reset; the packet in progress is discarded and
not counted, and the expected number returns to 0. Registers and counters
keep their values.

A good write changes its registers in address order. A good read sends one
read reply. Requests take effect in the order their packets ended.

Chip registers
~~~~~~~~~~~~~~

================  ==================  ======  ==========  =================================================
Addr              Name                Access  Reset       Meaning
================  ==================  ======  ==========  =================================================
0x0000            ID                  RO      0x45564341  ``EVCA``
0x0001            CONTROL             RW      0           [0] output path reset, held while 1
0x0002            TRACK_RADIUS        RW      8           [6:0] L1 radius of a track match
0x0008 to 0x000F  SCRATCH0 to 7       RW      0           [31:0] host link test
0x0010 + n        EVENTS n            RO      0           admitted events of partition n
0x0014 + n        CORNERS n           RO      0           corners of partition n
0x0018            DROPPED_RECORDS     RO      0           corner records dropped
0x0019            RECORDS_SENT        RO      0           records sent, replies included
0x0020 + c        MALFORMED c         RO      0           [7:0] malformed packets of cause c (0 to 6)
0x0100 + 16n + a  partition n, reg a  \-      \-          register a of partition n
0x0140 + a        all partitions      WO      \-          writes register a of every partition, reads 0
other             \-                  \-      \-          writes ignored, reads 0
================  ==================  ======  ==========  =================================================

Counters are 32 bits and wrap, except MALFORMED, which counts in 8 bits and
wraps. A read of a counter returns its value after every request that ended
before the read. MALFORMED counts every malformed packet that ended before
the read and may count later ones.

Clocks, modes and resets
------------------------

In ``func`` ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1
every clock domain runs on ``core_clk`` and every reset synchronizer is
bypassed; ``rst_n`` must then be held high.

==============  ==========================================  ================  ==========================================
Reset           Clears                                      Minimum length    Seen on the other side
==============  ==========================================  ================  ==========================================
``rst_n``       everything                                  400 ns            \-
lane reset      lane capture, lane FIFO both sides,         32 core cycles    the FIFO reads empty until both sides are
                decoder state; surface re-init.                               out of reset; admitted events complete
                DROPPED_WORDS, GAP_WORDS and the RW
                registers are kept.
output reset    record queue, host serializer. The          32 core cycles    a record or reply that has started on the
                tracker still takes the corners that                          link leaves whole, then ``tx_frame`` and
                arrive. Records cleared from the queue                        ``tx_data`` are 0; corners arriving
                are not counted in DROPPED_RECORDS.                           meanwhile counted as dropped; a reply not
                                                                              yet queued waits for the release, and one
                                                                              in the queue is cleared and never sent
break           receiver, host FIFO both sides              256 ``host_clk``  nothing reaches the core; requests already
                                                                              in the FIFO are discarded
==============  ==========================================  ================  ==========================================

A lane reset shorter than its minimum is not supported: held for a single
core cycle, it can let an event captured before it come out after the
surface is set up again. In test mode the lane reset bit does not reach the
lane side, and the lane's read side then stays disabled until ``rst_n``; the
bit is for functional mode only.

No port accepts a transfer while the logic behind it is in reset. A lane
word that ends while its lane is in reset is lost, as is a packet that ends
during a break. A reset ends at the pin (``rst_n`` rising, ``rx_frame``
falling after a break) or when the register write that clears its bit takes
effect. After ``rst_n``, the first lane word or packet may start from the
second rising edge of its clock after ``rst_n`` rises at the pin. The
partition's register port takes accesses from the third rising ``core_clk``
edge after the release reaches its synchronizer, which is at most 12.8 ns
after the pin. After a break, or after a register write that ends a reset,
the next rising edge is served.

The host FIFO holds 16 requests (a read, or one word of a write). A read
takes its value in turn and its reply then waits for reply space. Writes
behind it take effect meanwhile. The next read, and every request behind it,
waits until that reply is written, so the core holds one waiting reply and
one request beside the 16 in the FIFO. A reply held by an output reset
leaves once the reset is released. A break discards the request that the
core holds, as it does those in the FIFO, but not the waiting reply.
