Protocol models
===============

Two parts of EVCAT have ordering rules that are easy to get wrong and hard
to find in simulation: the time surface pipeline of a partition, where four
single-port banks are shared by patch reads, write-backs and the scrubber,
and the configuration packets on the return lane, which pass through a host
FIFO that can be rolled back and reset from either side. Both are
model-checked with Murphi before their RTL is written. The models live in
``model/murphi/`` and ``make model`` builds and runs them (rumur, then the
C compiler with ``-O3 -mcx16``, four threads, five minutes at most each).
The surface model runs once for each column phase, twice on a smaller
surface with the phase chosen afresh for every event, and once on a
directed trace, and ``make model`` fails if any run finds an error, misses
a cover or runs past its five minutes. ``make model-faults`` runs every
fault variant and passes only if each one fails a check.

Surface pipeline model
----------------------

``surface.m`` steps one partition cycle by cycle with ENGINES = 2. Events
are admitted in frame cycle 0 only and read their patch in cycles 1 to 7.
Each word reaches the patch registers three cycles after its read, through
the registered class bus, so the patch loads in cycles 4 to 10. The hazard
forward comes in cycle 10 and wins over that cycle's load, the compute
stages start in cycle 11, and the event writes its own pixel back in cycle
16, which is frame cycle 0 again. The model holds these tables:

=====================  ==========================================================
Table                  Contents
=====================  ==========================================================
frame cycle            0 to 7
slot owner             per bank and cycle: initialization, write-back, patch
                       read, scrubber or free; a second claim is an error
events in flight       three entries, each with its cycle counter (0 to 18),
                       engine, pixel, column phase, the version it writes, the
                       value it replaces, and for a stale bank read the cycle
                       of its load and whether the patch register holds it
hazard window          the event admitted eight cycles before a new one, kept
                       until that event's cycle 18
scrubber, per bank     idle or holding a word: address, the pixels read, the
                       cycles since the read and a written-since-read bit per
                       pixel
surface and reference  per pixel the version of the last write and whether
                       the value is an initialization or restamp value; the
                       reference applies each event at its admission and
                       knows whether the pixel is stale
=====================  ==========================================================

The surface is cut down to one word of two pixels on each of banks 0 and 1.
Every event's patch covers both words, so every event collides with every
other. Banks 2 and 3 carry patch reads, write-back slots and their own
scrubber, but no data. An interior patch that reads only the words the two
circles and the 5 x 5 use puts 6, 5, 5 and 5 reads on its own bank and the
next three (21 reads, for every column modulo 4). Each class keeps the
fixed row slots of the scheduler, and an unused word leaves its slot empty.
Each event takes its column phase q = x mod 4 at admission from the phases
that the run allows (the constant ``COLUMNS``, one bit a phase), and
``make model`` runs the model for q = 0, 1, 2 and 3 alone and twice with
all four phases allowed. The phase decides which read slots each class
leaves free. The table gives them as the RTL's read table has them for an
interior event (the frame's cycle 0 belongs to the write-back on the bank
that takes it):

=====  ==========  ==========  ==========  ==========
q      Class 0     Class 1     Class 2     Class 3
=====  ==========  ==========  ==========  ==========
0      6           1, 7        1, 7        2, 5
1      6           1, 7        1, 7        1, 7
2      2           1, 7        6, 7        1, 7
3      2           3, 6        6, 7        1, 7
=====  ==========  ==========  ==========  ==========

Each event chooses whether the modeled word takes the first or the last
read slot of its bank. The own bank's last read is in cycle 7 at every
phase, and its load meets the forward in cycle 10.

With one phase in a run, every frame leaves the same slots free, so a
scrubber that reads late in one frame meets the same slots in the next. In
the mixed runs each event may take any phase, so the free slots change
from frame to frame and the scrubber's read and write, the write-back in
cycle 0 and the next frame's reads can belong to events of different
phases. For example, an event at phase 0 writes back in cycle 0 of a frame
at phase 2 while the scrubber of its bank holds a word read in the frame
before, and the scrubber must find its write slot among those that the
phase 2 event leaves free. The full surface is too large for this. A run
with phases 0 and 2 alone had reached nearly 50 million states after eight
minutes at three threads and was still growing, so each mixed run cuts the
surface down in its own way:

================  ==========================================================
Run               Surface
================  ==========================================================
mixed, two banks  one pixel in each of the two data words, on banks 0 and 1
mixed, one bank   one data word of two pixels, on bank 0
================  ==========================================================

Time is abstracted to one bit per pixel: an event may arrive one age limit
or more after the one before it, which makes every pixel stale relative to
it.

The checks are:

- at most one access per bank and cycle
- every patch read by cycle 7, the write-back in frame cycle 0
- each patch value is the version after every earlier event's write and
  before the event's own (checked as each word is read, and in cycle 11
  for the pixel that the previous event writes, after that pixel's load
  and the forward)
- a restamp reaches a patch only where the reference pixel is stale
- the scrubber never overwrites a pixel written after its read
- with no write pending, every pixel matches the reference
- no patch is read before initialization, and no patch register set is
  reloaded before its engine is done with it
- the scrubber makes at least two accesses on every bank in every pair of
  whole ready frames, counted from the first, also with every event on one
  bank

The design passes all checks (table below). Because a pixel whose writes
have all landed must equal the reference, the model resets its version
to 0 at that point, which keeps each phase's run to between 16 and 31
million states.

Decisions for the RTL
~~~~~~~~~~~~~~~~~~~~~

Read slots. A bank's patch reads take fixed slots in frame cycles 1 to 7,
one row each, and a word that neither circle nor the 5 x 5 uses leaves its
slot free. With the skip, the own bank has 6 reads and the write-back, so
one of its 8 slots is always free. If all 27 words are read, the own bank
has 7 reads, and with the write-back of the event two frames earlier on the
same bank the bank is busy in all 8 cycles, so the scrubber never gets it.

Scrubber slot rule. Each bank has its own scrubber channel with its own
address, and it keeps one word outstanding. It reads the word in any slot
that no patch read and no write-back uses, and writes it back in such a slot
four or more cycles after the read. The read data reaches the register at
the bank pins two cycles after the read, the scrubber registers its age
compare there, and the write is granted in the cycle after that. The next
read can take the slot right after the write. This gives a read and a
write on every bank in every two frames, so a word every two frames and a
sweep of the 256 words of a bank in at most 4,096 cycles. It does not give
an access in every frame. A read in cycle 7 followed by a frame whose only
free slot on that bank is cycle 2 (the own bank of an event at phase 2 or
3) leaves that frame without an access, and the write waits for the next
frame. The model therefore checks for two accesses in every two frames.

Masked write. A write-back that hits the scrubber's word on its bank, from
the cycle after the scrubber's read up to its write, sets that pixel's bit,
and the scrubber's write mask leaves the pixel out. The cycle right after
the read matters: the read data is then still at the macro outputs, and a
mark that starts only once the data is registered lets the scrubber
overwrite the new pixel.

Hazard window. The window compares a new patch with the event admitted
exactly eight cycles earlier, whose write-back lands in the new event's
cycle 8. Events admitted 16 or more cycles earlier have written their pixel
in frame cycle 0, before the new reads. The bottom row's words are read in
cycle 7 and load in cycle 10, so the forward happens in the new event's
cycle 10 and must win over the load of that cycle. The window entry then
lives until cycle 18 of the event that it holds, two cycles past its
write-back. The forward covers the new event's own centre.

Scrubber time. The scrubber judges age against the timestamp of the last
admitted event (the initialization time until the first admission) and
restamps to that time minus 16,384. Only the event in its read cycles and
later events can see the restamp, and their timestamps are at least that
time, so a restamped pixel is at least 16,384 ticks old for them, which is
more than any AGE_LIMIT. The decoder's current time must not be used, because
it can run ahead of an event still reading its patch, and a pixel that is
fresh for that event would be restamped under it.

Initialization. After ``rst_n`` or a lane reset the surface is written only
after the first valid TIME word and after every admitted event has written
back. Initialization claims all four banks in every cycle, so a write-back
during it collides. The 32-cycle minimum of a lane reset already covers the
16 cycles, but the RTL should also wait for the pipeline to drain instead of
relying on the reset length. A lane reset drops the scrubber's pending write.

Patch registers. The next event on the same engine starts loading the patch
registers in its cycle 4, which is cycle 20 of the event before it. The
corner test and the plane fit must therefore take every patch value by cycle
19, which cycle 16 meets with room to spare.

Counterexamples and directed tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design produced no counterexample. Each fault variant below fails at
phase 2 and in both mixed runs, and the last column gives the directed
test that its trace leads to. At phases 0 and 1 fault 2 passes, because
with every event at one of those phases no scrubber read in cycle 7 meets
a write-back on its bank. The other faults fail at every phase.
Coordinates are quadrant coordinates, cycles count from the first
admission, and AGE_LIMIT and FRESH_WINDOW keep their reset values unless
stated.

=====  ================================  ============================================  ===============================================================
Fault  Variant                           Check that fails                              Directed test
=====  ================================  ============================================  ===============================================================
1      hazard forward off                patch value is not the surface after every    E0 at (10, 20) in cycle 0, E1 at (11, 20) in cycle 8 and E2 at
                                         earlier write                                 (10, 20) in cycle 16: E1 must see E0's timestamp at (10, 20)
                                                                                       and E2 must see it in its centre
2      write-back not marked in the      scrubber overwrote a newer event pixel        after initialization, frames repeat as none, A1 and A2, both
       cycle after the scrubber read                                                   on bank 0 at column phase 2: A1 at (18, 20), A2 on the word
                                                                                       that the bank's scrubber reads in cycle 7 of the next empty
                                                                                       frame. A2 writes back in the next cycle, and its pixel must
                                                                                       keep A2's timestamp through the scrubber's write in cycle 0
                                                                                       of A2's next frame, never a restamp
3      scrubber write not masked         scrubber overwrote a newer event pixel        as case 2
4      all 27 words read                 scrubber found fewer than two slots on a      events at (10, 20) every 8 cycles for 8,192 cycles: every bank
                                         bank in two whole frames                      must see a scrubber read and write in every two frames, and
                                                                                       every word must be visited within 4,096 cycles
5      age judged against a time ahead   restamped pixel is not stale                  AGE_LIMIT 100; TIME t, an event at (10, 20), then a VECTOR
       of the last admitted event                                                      of 12 events on row 21 (columns 4 to 15) followed at once by
                                                                                       TIME t + 200: all 12 events must see (10, 20) at age 0
6      admission before the surface is   patch read an uninitialized word              ``rst_n``, then a TIME word and a SINGLE at once: no
       ready                                                                           ``evt_admit`` before STATUS[0], and no unknown on ``evt_*``
7      initialization without waiting    two accesses to one bank in one cycle         an event admitted, a lane reset in the next cycle held for
       for the pipeline to drain                                                       32 cycles, then a TIME word: the event's result appears and
                                                                                       STATUS[0] sets 256 cycles after the TIME word is read
8      the cycle-10 load wins over the   patch value is not the surface after every    E0 at (10, 24) in cycle 0 and E1 at (10, 20) in cycle 8: E1
       forward                           earlier write                                 must see E0's timestamp at offset (0, +4), and likewise at
                                                                                       (+-1, +4) at the column phases that read those words in
                                                                                       cycle 7
9      forward left in cycle 9 while     patch value is not the surface after every    as case 8
       loads run to cycle 10             earlier write
10     window entry retired in cycle 17  patch value is not the surface after every    as case 8
                                         earlier write
=====  ================================  ============================================  ===============================================================

Cases 2 and 3 need a scrubber read in frame cycle 7 on a bank that takes a
write-back in the next cycle 0. An event's own bank reads row +4 in cycle 7
at every phase, so the read has to come in a frame in which no event reads
that bank's class 0, and the empty frame gives it. With A1 and A2 at phase
2 or 3 the scrubber of bank 0 settles into a read in cycle 7 of every empty
frame. A2's write-back follows in cycle 0 of A1's frame, whose only free
slot on bank 0 (cycle 2) comes too early for the write, so the write goes
to cycle 0 of A2's frame, nine cycles after the read. At phases 0 and 1 no
read in cycle 7 meets a write-back, as fault 2 passing there shows.

The model runs this trace as its own run at phase 2 (``TRACE = 1``). There
A1 comes one age limit after the event before it, so that A2's old value is
stale when the scrubber reads it. The design passes, and faults 2 and 3
fail with the scrubber writing over A2's pixel.

The unit bench ``evcat_quad_scrub`` runs the trace on the RTL surface
pipeline. A bench cannot wait for the scrubber's address to come round to
A2's word by chance, so it reads that address when it shows A2 and puts A2
on the word that the scrubber will read in cycle 7 of the next empty frame.
Each A2 lands on a pixel that no event wrote before, so its old value is
the stale initialization value. The bench records every bank write and
fails when a scrubber write covers a pixel that an event wrote after the
scrubber's read, when the scrubber has written over any pixel that an event
wrote (time moves only 480 ticks in the run, so no event pixel turns
stale), or when fewer than 100 of its 240 periods race on A2's pixel. On
the RTL, 239 periods have a scrubber read in cycle 7 right before A2's
write-back, 179 of them on A2's own word and stale pixel, and the bench
passes. ``make unit-selftest`` runs it on two faults of the scrubber, a
mark that starts only once the read data is back and a write without its
mask, and each one fails it.

Cases 4 and 5 depend on where the scrubber is as well, and no RTL
assertion checks them. The formal proof of the scheduler's free slots
(``make formal``) covers that every bank leaves its scrubber a slot in
every frame, and the surface unit bench runs pixels just under the age
limit while the decoder's time runs ahead of the events (case 5).

What the surface model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has two data words and one address per bank, so the scrubber's
address compare is only checked on the pixel within the word. Events write
pixels on banks 0 and 1 only, and the bank map treats the other two the
same way. The four single-phase runs cover the read slots of every phase
on this surface, but no event in them meets an event of another phase. The
mixed runs do, each on a smaller surface. With one pixel a word, no
write-back lands on the other pixel of the scrubber's word, so the
scrubber's write mask is checked only for a whole word. With one data
bank, every event's own bank is bank 0 and data moves only through class 0
reads, so a write-back is never read back by a later event as class 1
to 3. No run has mixed phases on the full surface. Patches at the quadrant
edge read fewer words and only free more slots, so they are not modeled.
The model's scrubber always spends its write slot, where the RTL skips the
write of a word with no stale pixel and drops it when write-backs have
taken every stale pixel out of the mask. Timestamps, polarity, the wrap
and the corner and flow arithmetic are abstracted to versions and one
stale bit, so the restamp value itself (time minus 16,384) is argued
above, not checked. ENGINES = 1 and 3 are not modeled. The lane FIFO,
decoder and expander are reduced to the admission choice, and a lane reset
is a single step.

Packet model
------------

``packets.m`` treats the return lane as a one-place channel of messages. A
message is a whole field (header, length, sequence, type, address, one data
word, check), one or more nibbles past the check, the fall of
``rx_frame``, or a break. The host may end a frame early or hold it into a
break after any field. The receiver takes every message as it comes and
must handle each one in each of its states. A message that a state does not
expect (a fall while the frame is low, a field during a break) is an error.
The receiver judges fields by position, as the RTL will, while a reference
on the host side applies the priority table of the interface to what was
sent, so every verdict is compared with the specification.

=====================  ==========================================================
Part                   Contents
=====================  ==========================================================
receiver               field position, cause, length, type, sequence, data word
                       count, check result, overrun, expected number
host FIFO, write side  two slots, speculative write pointer, commit pointer, the
                       synchronized read pointer, break handshake state
host FIFO, core side   read pointer, the synchronized commit pointer, reset state
crossings              the two pointers and the reset request and acknowledge,
                       each copied across at any time
core reader            takes one request at a time and checks it
=====================  ==========================================================

Sequence numbers run modulo 4 and data words are 0 to 2 per write, so a
two-word write fills the FIFO. Each request carries a tag: its packet's
place among the accepted packets, its word and the break count.

The checks are:

- every frame gets the cause that the priority table gives, and the
  expected number follows the specification (accepted: plus one; SEQUENCE:
  the packet's number plus one; break: 0)
- a malformed packet never commits, and no request reaches the core
  before its packet is accepted
- requests reach the core in order, each once, and never from before a
  break once the core side has been reset
- the core never sees more entries than the FIFO holds, and no entry is
  written over one the core has not read
- from every state the lane can return to idle with the FIFO empty
  (a liveness property), and no state is stuck

Cover properties confirm that the colliding cases are reached: two
committed requests waiting, an overrun, a break with requests waiting, a
second break during the handshake, a frame lost while the receiver is in
reset, and a SEQUENCE fault right after a CHECK fault.

Decisions for the RTL
~~~~~~~~~~~~~~~~~~~~~

Commit point. Requests are written to the FIFO as their fields arrive,
behind the published (commit) pointer. They commit in the first
``host_clk`` cycle in which ``rx_frame`` is low after exactly N nibbles,
with a good check, the expected number and no overrun. The last check
nibble is too early, because a frame that goes on past N is a FRAME fault,
which ranks above CHECK and SEQUENCE. Every other verdict moves the write
pointer back to the commit pointer.

Verdict timing. HEADER is judged when the first byte is complete, and TYPE
and LENGTH together when the type field is complete. A frame that falls
before one of these fields is complete fails that field's own check, as the
interface page states (a 1-nibble frame is HEADER). The model keeps fields
whole, so it does not reach this case, and the receiver's unit testbench
covers it. CHECK, SEQUENCE and OVERRUN are judged only at the fall.

Overrun. A request that finds no room by the synchronized read pointer
sets the overrun flag and is not written, and the packet is counted as
OVERRUN if nothing ranks above. The expected number does not move, so the
host resends with the same number.

Break handshake. A break must not clear the write pointers before the core
side is in reset. The write side raises a reset request, and the core side,
on seeing it, clears its read pointer and its copy of the commit pointer,
holds them, and raises an acknowledge. Only on seeing the acknowledge does
the write side clear its pointers and drop the request. The core side then
leaves reset and drops the acknowledge, and the write side runs again once
the acknowledge has fallen. No new break can start during the handshake,
which takes a few host_clk cycles where a break needs 256, so the write side
keeps no pending break; ``make formal`` proves this at the interface's clock
rates on the RTL. The protocol model has no clock rates, so it still lets a
break arrive during the release and serves it after. The core may still take requests committed before the
break until its own reset, which is the order that a host sees anyway.

Receiver reset. After a break the core side is held in reset through the
whole break, and the write side clears its pointers only once the core side
has acknowledged. The receiver itself serves a packet from the first
``host_clk`` edge after ``rx_frame`` falls, as the interface page requires.
A FIFO write that arrives before the four-phase handshake has ended finds no
room and its packet counts as OVERRUN, so no packet can commit with an entry
missing. With two-stage synchronizers both ways the handshake takes about
six ``host_clk`` cycles, while the first FIFO write of a packet comes 12
nibbles after its start, so in practice no packet is lost; an assertion in
the receiver holds this. The model has no timing and shows only that the
FIFO must not be written before the handshake ends.

Counterexamples and directed tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design produced no counterexample. Sequence numbers in the tests are
those of the real 8-bit field, starting after ``rst_n``.

=====  ================================  ============================================  ===============================================================
Fault  Variant                           Check that fails                              Directed test
=====  ================================  ============================================  ===============================================================
1      commit at the last check nibble   request of a packet that was not accepted     a 32-nibble write of SCRATCH0 and SCRATCH1 with sequence 0 and a
                                         reached the core                              good check, whose frame stays high for 4 more nibbles: MALFORMED
                                                                                       FRAME counts 1, both registers keep their values, and a
                                                                                       following good read with sequence 0 is answered
2      write pointers cleared at a       core sees more entries than the FIFO holds    a good read with sequence 0 that waits in the FIFO because the
       break before the core side has                                                  record queue is full, then a frame with a good header held
       acknowledged                                                                    into a break, then a good write of SCRATCH0 with sequence 0:
                                                                                       at most one reply to the read, SCRATCH0 written once, nothing
                                                                                       else changed
3      no resynchronization after a      expected sequence number differs from the     a read with sequence 0 and a bad check (CHECK), a read with
       SEQUENCE fault                    specification                                 sequence 1 and a good check (SEQUENCE, expected becomes 2), a
                                                                                       read with sequence 2: answered
4      a break resets only the write     core sees more entries than the FIFO holds    as case 2, with no wait in the FIFO: five good reads with
       side of the FIFO                                                                sequence 0 to 4, a break, one good write of SCRATCH0 with
                                                                                       sequence 0: five replies, SCRATCH0 written once
5      no rollback of a malformed        request out of order or repeated              a write of SCRATCH0 and SCRATCH1 announced as 32 nibbles whose
       packet                                                                          frame falls after the first data word (FRAME), then a good
                                                                                       read of SCRATCH0 with sequence 0: SCRATCH0 unchanged, one reply
=====  ================================  ============================================  ===============================================================

Case 2 needs the core side to hold a request at the moment of the break,
which a bench cannot time exactly, so the RTL also carries an assertion
that the core side never sees more entries than the FIFO holds.

What the packet model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fields are whole messages, so a frame that falls inside a field is modeled
as one that falls before it, and the host always sends the number of data
words that its length field announces (a wrong length is a LENGTH fault,
and a frame of the wrong size is an early fall or nibbles past the check).
The CRC, the addresses and the data are abstracted to a good or bad check
and a request tag. Frames longer than 64 nibbles, the 256-cycle break
count and all timing between the clocks are left out, and the interface's
rule that a long frame is counted as FRAME is taken to apply only when no
cause of higher priority was found. Writes of 3 to 6 words and the register
file are not modeled.

Runs
----

=========================  ===========  ============  =======  ========================  ===========================================
Run                        States       Rules fired   Time     Result                    Leaves out
=========================  ===========  ============  =======  ========================  ===========================================
surface, q = 0             31,227,084   68,989,080    164 s    no error                  events at phases 1 to 3
surface, q = 1             15,855,384   34,416,816    82 s     no error                  events at phases 0, 2 and 3
surface, q = 2             16,460,376   36,071,856    84 s     no error                  events at phases 0, 1 and 3
surface, q = 3             25,547,202   56,969,988    137 s    no error                  events at phases 0 to 2
surface, mixed, two banks  13,731,342   32,248,284    68 s     no error                  the second pixel of each word
surface, mixed, one bank   15,241,812   35,902,248    69 s     no error                  data on banks 1 to 3
surface, trace             448          456           0 s      no error                  every input but the trace, lane resets
packets                    9,348,512    26,764,384    54 s     no error, liveness holds  as listed for the packet model
=========================  ===========  ============  =======  ========================  ===========================================

Every surface run also leaves out what is listed for the surface model
above. The progress check counts scrubber accesses in fixed pairs of
frames. The same model with the check over every two frames in a row
passed once at each single phase, with 52.6, 22.7, 22.7 and 30.1 million
states in 308, 133, 121 and 166 s for q = 0 to 3 with the old build
described below. Phase 0 ran past the five-minute limit, so ``make model``
keeps the fixed pairs. The mixed runs have not been tried with that check.

The times are one ``make model`` with the present ``mk/model.mk``, one run
at a time at four threads on a 15-core machine with nothing else heavy
running. The verifiers are built with unpacked auxiliary state and
``-O3``, because q = 0 came close to its five minutes with packed state
and ``-O2`` (195 s alone, 249 and 258 s beside other runs). In two trials
of three q = 0 runs side by side at four threads each, the old build took
263 s and the new one 175 s for the same states and rules, at 2.5 GB
against 1.8 GB. A machine with fewer free cores can still run q = 0 past
its limit, which fails ``make model``. Every fault variant fails within a
second, after at most about 150,000 states, in ``make model-faults`` with
the same settings.
