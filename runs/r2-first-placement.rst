R2: first placement of both levels
==================================

Commit 8ca0e91, synthesis, floorplan, scan swap, power grid, placement and
scan stitching at full size, both levels. Ideal clocks, slow corner, 5% OCV.

================================  ==================  ======================
Figure                            ``quad``            ``chip``
================================  ==================  ======================
Placed cells                      38,711              36,699
Cell area (um2)                   593,557             643,722
Size                              strip 2,211 x 609   die 3,388 x 3,306
Utilization                       64.9% at floorplan  top region 64%
Setup WNS / TNS (ns)              +0.074 / 0          -1.710 / -17.07
Hold WNS / TNS (ns)               -0.632 / -81.1      -0.326 / -4.49
Shift setup WNS (ns)              +1.25               \-
Static IR drop, estimate          0.41% VDD           \-
================================  ==================  ======================

The partition strip is 2,196 x 593.5 um of core (1:3.7), sized from R1's area
with scan at 65%. The die is 11.2 mm2 against the plan's estimate of 6.8,
because both levels came out larger than planned.

Worst paths
-----------

- ``chip``, -0.115 ns: the record queue's SRAM read data (5.59 ns access)
  went through a mux into the holding register. Fixed in the RTL by a plain
  register at the macro pins (commit a37269a).
- ``chip``, -0.165 ns on an earlier netlist: the merge's drop flags were
  summed into a 32-bit counter in the cycle they arrived from the partition
  edge, about 2.9 ns of wire away. Fixed by registering the strobes first
  (commit cd7b903).
- ``chip``, -1.71 ns: ``tx_data`` against the forwarded ``tx_clk`` with ideal
  clocks. The forwarded clock's own pad delay (about 4.3 ns at 10 pF) is
  missing until the tree is built, so this figure is judged after the
  clock tree.
- ``quad``, +0.074 ns: the event time fans out to 48 age tests through a
  1.36 ns buffer tree. Each group of tests now gets its own registered copy
  of the time and bounds (commit effa6b7).

All hold misses are SRAM input holds before the clock tree, which the plan
fixes with delay cells after it.
