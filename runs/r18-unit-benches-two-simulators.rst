R18: unit benches in two simulators
===================================

``make unit-verilator`` now takes any unit bench (``UNIT_VERILATOR_BENCHES``,
all of them by default), with the engine bench's options, verdict rules and
list of misses. We ran all fourteen benches in Verilator 5.046 and in the
simulator, first at commit 201c487 and again after the fixes below at
226a747. Three benches did not build in Verilator. No bench gave a
different verdict once it built, and no new RTL fault was found.

Cause
-----

The ports, scrubber and surface benches set design inputs with nonblocking
assignments from their initial blocks and tasks at a rising edge
(``cfg_wr``, ``event_valid``, ``rst_n``, ``lane_reset``,
``now_time_valid``). That is legal and free of races in the standard, but
Verilator 5.046 runs such an assignment as a blocking one, so the design's
flops at that edge may or may not see the new value. ``make
unit-verilator`` makes this an error (INITIALDLY), so the builds stopped::

  %Error-INITIALDLY: tb/unit/evcat_quad_scrub_tb.sv:202:15: Non-blocking assignment '<=' in initial/final block
  %Error-INITIALDLY: tb/unit/evcat_quad_ports_tb.sv:141:16: Non-blocking assignment '<=' in initial/final block

A module of one flop, fed at a rising edge by a nonblocking assignment from
an initial block, shows the difference: one time unit after the edge the
flop holds the new value in Verilator and the old one in the simulator and
Icarus Verilog. It is a documented difference of Verilator on legal code,
not a fault of the RTL.

With the error turned into a warning, all three benches built and passed
in Verilator, but by chance. The surface bench's reset ended a cycle early
(surface ready at cycle 361 instead of 362), and the scrubber bench, which
draws no random numbers, counted other races:

=====================================  ==============  =================
Scrubber bench figure                  Simulator       Verilator, before
=====================================  ==============  =================
pointer steps from A2's show to race   4               3
races on the write-back's pixel        179             174
scrubber writes                        2,934           4,851
=====================================  ==============  =================

The event math bench passed in both simulators, but it ended its reset with
a blocking assignment at the rising edge that registers the first start,
which is a race in either simulator.

Fix
---

The benches now set copies of their inputs at the rising edge, and the
inputs follow on the falling edge after it, as in the engine bench. The
scrubber bench's event still takes the time at the port, so a second event
shown at the edge where the first was taken keeps the first one's time, as
before. The surface bench drives its time and the time's valid flag
together on that edge, and at the lane reset empties its queues and
withdraws the shown event on the falling edge, away from its lane
stand-in. Its drive block stands at the end of the module, because each
process takes its random seed in the order of declaration; placed before
the initial block it changed the simulator's stimulus (3,757 results
instead of 3,716). The event math bench now ends its reset on the falling
edge after the start is registered, so the start still reaches the design
at the first rising edge out of reset. No check changed.

Results
-------

==========================  ==========  ==================  ==========  ==========
Bench                       Simulator   Verilator, before   Simulator,  Verilator,
                            before                          after       after
==========================  ==========  ==================  ==========  ==========
``evcat_chip_output``       pass        pass                pass        pass
``evcat_chip_registers``    pass        pass                pass        pass
``evcat_event_math``        pass        pass                pass        pass
``evcat_host_rx``           pass        pass                pass        pass
``evcat_host_rx_reset``     pass        pass                pass        pass
``evcat_lane``              pass        pass                pass        pass
``evcat_lane_capture``      pass        pass                pass        pass
``evcat_merge``             pass        pass                pass        pass
``evcat_quad_engine``       miss        miss                miss        miss
``evcat_quad_ports``        pass        no build            pass        pass
``evcat_quad_scrub``        pass        no build            pass        pass
``evcat_quad_surface``      pass        no build            pass        pass
``evcat_tracker``           pass        pass                pass        pass
``evcat_tracker_search``    pass        pass                pass        pass
==========================  ==========  ==================  ==========  ==========

The engine bench stays a listed miss in both simulators with 53,248 errors
and the same first error, the initial stamp of finding 18 in the design
review. After the fix the benches without random stimulus give the same
figures in both simulators: 254 results for the ports bench, and 4, 179 and
2,934 for the scrubber bench, which are also the simulator's figures
before the fix. The surface bench gives the simulator's old figures (ready
at cycle 362, 3,716 results, 103 corners). In Verilator it is ready at
cycle 362 too, but it gives 3,710 results and 108 corners, because
Verilator draws other random numbers. The same holds for every bench with
random stimulus, so for those only the verdicts compare.

The scrubber bench's two faults in ``make unit-selftest`` still fail it
with 358 errors, as the old bench did. The unmasked-write fault, built by
hand in Verilator, gives the same 358 errors there.

What was run
------------

``make unit`` and ``make unit-selftest`` in the simulator, and ``make
unit-verilator`` for all fourteen benches. From empty build folders that
takes about six minutes with two build jobs (3.5 minutes for the engine
bench, 10 to 22 s for each of the others). A repeat with unchanged sources
reuses the builds and took 20 s. Not run: the self-test faults in Verilator other than
the one above, other seeds, and the level benches, which this change does
not touch.

Some orders of processes remain between the benches' own blocks. In the
surface and engine benches the lane stand-in reads the event queue at the
rising edge where the initial block may add to it, so an event can be shown
a cycle later in one simulator than in the other. No check depends on that
cycle, because results are compared in order and the rate checks take
bursts that are queued at one time. The scrubber bench's initial block
reads, once, the pointer offset that its checker learns at the same edge,
and both simulators give the same figures.
