R3: first whole sign-off of the partition
=========================================

The partition was taken through clock tree, routing, repair on the routed
wires, fill and GDS (layout commit 461a228, RTL at d5f157f), and the
sign-off command ran every check on it (24 minutes at 8 threads).

============================  ==========================
Figure                        Value
============================  ==========================
Setup slack, func slow        +0.166 ns
Setup slack, shift slow       +1.185 ns
Hold slack, worst (func fast)  +0.014 ns
Clock latency / skew          2.09 ns / 0.143 ns
Clock-pin slew (typical)      51 ps
Router violations             0
Wire length                   2.64 m, Metal2 to Metal5
Placed cells                  41,492 (34,961 synthesized)
Cell area                     654,523 um2
Die                           1,396,754 um2 (2,211 x 632 um)
Latency, cycles per event     16, 8.0
============================  ==========================

Bench, coverage, mutants, gate simulation, equivalence, RTL match, DRC,
LVS, antenna, placement, grid, macros, routing, electrical, clocks, sdc,
exceptions, slack and the goals passed. These failed, with their causes:

- ``structure``: the 13 scan lockup latches and the two unused write bits
  (``cfg_wdata[15:14]``) were not listed. Listed with reasons in the
  sign-off configuration.
- ``crossings``: no ``[[crossing]]`` entries yet for the lane FIFO's Gray
  pointers, its counts and the resets. Listed from the drafts.
- ``constrained``: a scan chain passes from a ``core_clk`` flop into the scan
  data pin of a ``lane_clk`` flop, which nothing bounded in ``func``. The
  crossing now has a bound (commit 2dbc079).
- ``parasitics``, ``power``, ``ir``: the buffers that the flow puts on the
  ``scan_in`` ports are named ``scan_in[0]_buffer...``, and the brackets in
  the name break the parasitics' instance lookup, so 20 nets had none and
  the power run stopped. Open for the flow.
- ``record``: ``runs/signoff.csv`` has no row yet; it is written by a run
  with ``--record`` once the rest passes.

The three surviving mutants of this run are answered in the bench records:
the lane clock mux is now caught by the ``test_mode`` run, and for the other
two no legal input has been found to show a difference (see the README's
list of open items).
