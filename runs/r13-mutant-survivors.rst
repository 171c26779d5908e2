R13: mutant survivors and the partition's clock-gate mutant
============================================================

A clean run of the partition on the RTL and benches of R11 had mutant 13
survive (engine 1's clock gate enable stuck at 1 at the gate cell), where
R11 had proved it equivalent, and the draw fell from 27 to 26 of 30, on
the bar. We looked for the cause, then gave the level benches cases for the
survivors that they can reach. Every run here is ``signoff run ... --only
design,bench,mutants -j 4``, with nothing else of the flow: the first two
partition runs at commit 986498d (R11's RTL and benches), the third at
7b1751c and the chip's at 903bbcb, with the new bench cases.

Cause of the flip
-----------------

Mutant 13 changes no port. Its bench runs pass in every run with the same
figures, because they start from the same seed, and its verdict rests
entirely on the proof that sign-off makes for a mutant that no run catches.
That proof (a PDR run, plain and strict) reaches the same invariant in
every run, line for line, and only its time moves:

==============================  =====================  =====================  ==============
Run                             Proof (s, ABC's time)  Strict proof (s)       Mutants check
==============================  =====================  =====================  ==============
pre-release run of 1.1          7.99                   7.82                   330 s
R11                             8.97                   10.48                  286 s
R12 (release, loaded machine)   7.97                   7.77                   566 s
R13, first partition run        6.67                   6.82                   100 s
R13, second partition run       7.16                   6.96                   104 s
R13, third partition run        7.42                   8.56                   107 s
==============================  =====================  =====================  ==============

Every proof runs under a limit of 13 s of CPU time, and a mutant whose
proof is cut off stays a survivor. R11's strict proof used 10.5 s of it,
so a slower share of the machine is enough to leave 13 undecided. The same
strict proof, repeated by hand on a copy of its input, took 7.2 s of CPU
time and proved, and under a 5 s limit it was killed in its 14th frame with
no answer, which sign-off counts as a survivor. The newer run's own logs
were not on this machine, so its proof time was not read. The bench's seed
and a hung run are ruled out: the runs of mutant 13 print the same figures
each time and end in about a second.

No level bench can catch 13 instead. The gated clock is not at a port, and
sign-off's design check fails a bench that reaches inside the design (tried
on a copy with one reference to the gated clock: ``bench/inside``). The
specification now states the gating rule exactly (Engine clock gating), and
the engine unit bench checks it in every cycle. On the RTL it finds no
miss in 12,858 events an engine, and ``make unit-selftest`` shows it
failing on a copy with the enable tied to 1.

The unit benches run in the simulator alone, so the engine bench was also
built in Verilator 5.046. There the gating check found no miss on the RTL
and 31,234 on the copy with the enable tied to 1, as in the simulator.

Initial writes in Verilator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench first failed in Verilator on its older check of the surface's
initial writes, with stamp 0x405A where the simulator gave 0x4000, for each
of the 1,024 words after each of the 52 lane resets. The difference came
from the bench. Its initial block set the time with a blocking update and
the time's valid flag with a nonblocking assignment, both at a rising edge.
In the simulator the scheduler's reference time took the new time at that
same edge and saw the flag one cycle later, which the decoder never does,
because it sets both from registers at one edge. Verilator runs a
nonblocking assignment in an initial block as a blocking one (its
INITIALDLY warning), so there the flag came with the time, and the stamp
was the reference time of the cycle before (0x5A, the last event's time)
minus 16,384. A module of one flop and one such assignment shows the same
difference in Verilator, while the simulator and Icarus Verilog keep the
standard's order.

The bench now sets copies of its inputs, which reach the design on the
falling edge, with the time and its flag together. Both simulators then
give the same verdict, and it is a fault of the RTL:

==================================  =============================  =============================
Engine unit bench                   Simulator                      Verilator 5.046
==================================  =============================  =============================
inputs set at the rising edge       pass                           53,248 errors, stamp 0x405A
inputs set on the falling edge      53,248 errors, stamp 0x405A    53,248 errors, stamp 0x405A
==================================  =============================  =============================

Every error is an initial write, and the first is the same in both
(``data 80b480b480b480b4, expected 8000800080008000``). The scheduler takes
the initial stamp from its reference time, which follows the decoder's time
a cycle late, so the surface gets the time before the first TIME word minus
16,384, where the interface page (Time surface) asks for that word's time
minus 16,384. The partition bench's lane_reset run, repeated in the
simulator with a probe on the scheduler, shows it with the real decoder.
After the first TIME word (0x60C8) the banks are written with 0x8000, stamp
0x4000 instead of 0x40C8, and the same happens after each of the five lane
resets. Nothing changes at the ports, because the first TIME word clears the
upper time bits, so either stamp is at least 16,384 ticks old, stale for
every AGE_LIMIT, and the first sweep restamps every such pixel.

The RTL stays as it is for the release. The engine bench is listed in
``tb/unit/misses.txt`` with this reason, and a listed bench must now end on
its own BENCH FAIL line, so a build error or a crash still fails ``make
unit``. Its gate fault in ``make unit-selftest`` must show in the gating
check's own count, which it does (15,617 misses an engine). ``make
unit-verilator`` builds and runs the bench in Verilator with the same
verdict, in about three minutes, outside CI. The other unit benches now run
there too, and three of them had to be changed in the same way
(:doc:`r18-unit-benches-two-simulators`).

Survivors
---------

======  ====================================================  =========================================
Level   Mutant                                                Now
======  ====================================================  =========================================
quad    13, engine clock gate enable stuck at 1               proved equivalent in all three R13 runs;
                                                              survives when the proof is cut off
quad    18, count synchronizer second stage never reset       survives; unreachable under the
                                                              interface's resets (count_sync proof)
quad    25, ``plan_go`` with ``read_phase <= 5`` stuck at 1   survives; only the scrubber's slots change
quad    29, read side enabled stuck at 1                      survives; unreachable under the
                                                              interface's lane reset (lane_enable proof)
chip    7, break detector never reset                         caught by the resets run
chip    20, mask of key unit 19 lost                          caught by the track_search run
chip    21, a group's second misread with key 2 ahead         caught by the track_search run
======  ====================================================  =========================================

The chip bench's resets run now releases ``rst_n`` late in a break with
``rx_frame`` high for about 40 more cycles, and expects one HEADER fault
and the next write taken. Its track_search run now ends with two sets from
``rst_n``: edge tracks moved into their partition while the neighbour's
corner comes in the same frame, over four rounds that give every track
number an edge track, and for each group of the first half an edge track as
key 2 whose group second must stand in, at five lane offsets. Before the
sign-off run, copies of the RTL with each of the three mutants were run in
the simulator: each failed the new case and passed the old bench.

Results
-------

=====  ======================  ======================  ==========================
Level  R11, all / control      R13, all / control      Wall time of the R13 run
=====  ======================  ======================  ==========================
quad   27 of 30 / 20 of 20     27 of 30 / 20 of 20     1 min 48 s
chip   27 of 30 / 20 of 20     30 of 30 / 20 of 20     26 min 32 s
=====  ======================  ======================  ==========================

The chip's run spent most of its time building the bench and the mutated
design in the simulator while the machine was loaded (bench check 1,496 s,
mutants check 1,591 s, side by side). Its ten bench runs took 8.4 s
together, the track_search run 3.0 s of that.

The partition's level bench is unchanged, so its draw stays at 27 of 30
while the proof of 13 finishes, and 26 of 30 when it does not. Partition
25 has no bench case: it plans the event's first reads again in the next
frame, which takes scrubber slots, and the scrubber still gets a slot on
every bank in every frame.
