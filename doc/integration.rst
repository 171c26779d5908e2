EVCAT integration notes
=======================

EVCAT is a 3,425.92 x 3,347.74 um die (11.47 mm2) on IHP SG13G2 with 96
pads in one ring: 64 signal pads and 32 supply pads. Inside the ring the
four partitions ``u_quad0`` to ``u_quad3`` are stacked north to south in lane
order, and the top region runs along the east edge. The sensor lanes enter
on the west, each beside its own partition. The host link leaves on the
east, with the return lane just north of it. The clock, reset and test pins
are on the north edge and the scan outputs on the south edge. These notes
are for the chip and board team. The ports, formats and registers are in
:doc:`interface`, and the clocking, floorplan and budgets in
:doc:`specification`. Figures name the run of ``runs/`` or the build step
that they come from.

Pads
----

Every pad is a cell of the kit's I/O library, 80 um wide and 180 um deep,
with a 70 x 70 um bond pad on its outer side. The pad ring stands 140 um
inside the die edge, and its cells abut, so that they form four supply rails
around the die: IOVDD and IOVSS for the pad drivers and receivers (3.3 V
nominal), VDD and VSS for the core side of every pad and for the core (1.2
V nominal). Each supply pad feeds one of these rails, and the core supply
pads are also joined to the core ring by their own straps. Timing is checked
at 1.08 V and 3.0 V (slow, 125 C), 1.2 V and 3.3 V (typical, 25 C), and 1.32
V and 3.6 V (fast, -40 C).

All inputs use ``sg13g2_IOPadIn``. The host outputs use
``sg13g2_IOPadOut30mA`` and the scan outputs ``sg13g2_IOPadOut16mA``. There
are 12 VDD, 12 VSS, 4 IOVDD and 4 IOVSS pads. Extra VDD and VSS pairs on
the north, south and east edges were added to meet the static drop limit
(see below). Within a group of pads a supply pad keeps a 10 um gap, filled
by an I/O filler, on each side, because the kit's supply pads break its
rules where they abut another pad. Signal pads otherwise sit at an 80 um pitch.

The tables list each side in order, as ``layout/chip/floorplan.tcl`` places
the pads and as the routed chip of run R9 holds them (components ``u_pad_*``
of ``build/chip/final.def``, which agree with the script). The span is the pad
cell's extent along its edge, in die coordinates with the origin at the
south-west corner.

North, west to east
~~~~~~~~~~~~~~~~~~~

=====  =======================  ==============  =====================  =========  ============
Order  Pad                      Port or net     Cell                   Direction  Span (um)
=====  =======================  ==============  =====================  =========  ============
1      ``u_pad_north_vdd_1``    VDD             ``sg13g2_IOPadVdd``    supply     360 to 440
2      ``u_pad_north_vss_1``    VSS             ``sg13g2_IOPadVss``    supply     450 to 530
3      ``u_pad_north_iovdd_0``  IOVDD           ``sg13g2_IOPadIOVdd``  supply     681 to 761
4      ``u_pad_north_iovss_0``  IOVSS           ``sg13g2_IOPadIOVss``  supply     771 to 851
5      ``u_pad_north_vdd_0``    VDD             ``sg13g2_IOPadVdd``    supply     861 to 941
6      ``u_pad_north_vss_0``    VSS             ``sg13g2_IOPadVss``    supply     951 to 1031
7      ``u_pad_north_vdd_2``    VDD             ``sg13g2_IOPadVdd``    supply     1285 to 1365
8      ``u_pad_north_vss_2``    VSS             ``sg13g2_IOPadVss``    supply     1375 to 1455
9      ``u_pad_north_vdd_3``    VDD             ``sg13g2_IOPadVdd``    supply     1798 to 1878
10     ``u_pad_north_vss_3``    VSS             ``sg13g2_IOPadVss``    supply     1888 to 1968
11     ``u_pad_scan_in_0``      ``scan_in[0]``  ``sg13g2_IOPadIn``     in         1985 to 2065
12     ``u_pad_scan_in_1``      ``scan_in[1]``  ``sg13g2_IOPadIn``     in         2065 to 2145
13     ``u_pad_scan_in_2``      ``scan_in[2]``  ``sg13g2_IOPadIn``     in         2145 to 2225
14     ``u_pad_scan_in_3``      ``scan_in[3]``  ``sg13g2_IOPadIn``     in         2225 to 2305
15     ``u_pad_scan_in_4``      ``scan_in[4]``  ``sg13g2_IOPadIn``     in         2305 to 2385
16     ``u_pad_scan_in_5``      ``scan_in[5]``  ``sg13g2_IOPadIn``     in         2385 to 2465
17     ``u_pad_scan_in_6``      ``scan_in[6]``  ``sg13g2_IOPadIn``     in         2465 to 2545
18     ``u_pad_scan_in_7``      ``scan_in[7]``  ``sg13g2_IOPadIn``     in         2545 to 2625
19     ``u_pad_scan_in_8``      ``scan_in[8]``  ``sg13g2_IOPadIn``     in         2625 to 2705
20     ``u_pad_scan_in_9``      ``scan_in[9]``  ``sg13g2_IOPadIn``     in         2705 to 2785
21     ``u_pad_core_clk``       ``core_clk``    ``sg13g2_IOPadIn``     in         2785 to 2865
22     ``u_pad_rst_n``          ``rst_n``       ``sg13g2_IOPadIn``     in         2865 to 2945
23     ``u_pad_test_mode``      ``test_mode``   ``sg13g2_IOPadIn``     in         2945 to 3025
24     ``u_pad_scan_en``        ``scan_en``     ``sg13g2_IOPadIn``     in         3025 to 3105
=====  =======================  ==============  =====================  =========  ============

East, north to south
~~~~~~~~~~~~~~~~~~~~

=====  ======================  ==============  =======================  =========  ============
Order  Pad                     Port or net     Cell                     Direction  Span (um)
=====  ======================  ==============  =======================  =========  ============
1      ``u_pad_east_vss_2``    VSS             ``sg13g2_IOPadVss``      supply     2709 to 2789
2      ``u_pad_east_vdd_2``    VDD             ``sg13g2_IOPadVdd``      supply     2619 to 2699
3      ``u_pad_east_vss_1``    VSS             ``sg13g2_IOPadVss``      supply     2529 to 2609
4      ``u_pad_east_vdd_1``    VDD             ``sg13g2_IOPadVdd``      supply     2439 to 2519
5      ``u_pad_host_clk``      ``host_clk``    ``sg13g2_IOPadIn``       in         2005 to 2085
6      ``u_pad_rx_data_0``     ``rx_data[0]``  ``sg13g2_IOPadIn``       in         1925 to 2005
7      ``u_pad_rx_data_1``     ``rx_data[1]``  ``sg13g2_IOPadIn``       in         1845 to 1925
8      ``u_pad_rx_data_2``     ``rx_data[2]``  ``sg13g2_IOPadIn``       in         1765 to 1845
9      ``u_pad_rx_data_3``     ``rx_data[3]``  ``sg13g2_IOPadIn``       in         1685 to 1765
10     ``u_pad_rx_frame``      ``rx_frame``    ``sg13g2_IOPadIn``       in         1605 to 1685
11     ``u_pad_east_vdd_0``    VDD             ``sg13g2_IOPadVdd``      supply     1515 to 1595
12     ``u_pad_east_vss_0``    VSS             ``sg13g2_IOPadVss``      supply     1425 to 1505
13     ``u_pad_east_iovdd_0``  IOVDD           ``sg13g2_IOPadIOVdd``    supply     1335 to 1415
14     ``u_pad_tx_data_0``     ``tx_data[0]``  ``sg13g2_IOPadOut30mA``  out        1245 to 1325
15     ``u_pad_tx_data_1``     ``tx_data[1]``  ``sg13g2_IOPadOut30mA``  out        1165 to 1245
16     ``u_pad_tx_data_2``     ``tx_data[2]``  ``sg13g2_IOPadOut30mA``  out        1085 to 1165
17     ``u_pad_tx_data_3``     ``tx_data[3]``  ``sg13g2_IOPadOut30mA``  out        1005 to 1085
18     ``u_pad_tx_clk``        ``tx_clk``      ``sg13g2_IOPadOut30mA``  out        925 to 1005
19     ``u_pad_tx_data_4``     ``tx_data[4]``  ``sg13g2_IOPadOut30mA``  out        845 to 925
20     ``u_pad_tx_data_5``     ``tx_data[5]``  ``sg13g2_IOPadOut30mA``  out        765 to 845
21     ``u_pad_tx_data_6``     ``tx_data[6]``  ``sg13g2_IOPadOut30mA``  out        685 to 765
22     ``u_pad_tx_data_7``     ``tx_data[7]``  ``sg13g2_IOPadOut30mA``  out        605 to 685
23     ``u_pad_tx_frame``      ``tx_frame``    ``sg13g2_IOPadOut30mA``  out        525 to 605
24     ``u_pad_east_iovss_0``  IOVSS           ``sg13g2_IOPadIOVss``    supply     435 to 515
=====  ======================  ==============  =======================  =========  ============

South, west to east
~~~~~~~~~~~~~~~~~~~

=====  =======================  ===============  =======================  =========  ============
Order  Pad                      Port or net      Cell                     Direction  Span (um)
=====  =======================  ===============  =======================  =========  ============
1      ``u_pad_south_vdd_1``    VDD              ``sg13g2_IOPadVdd``      supply     360 to 440
2      ``u_pad_south_vss_1``    VSS              ``sg13g2_IOPadVss``      supply     450 to 530
3      ``u_pad_south_iovdd_0``  IOVDD            ``sg13g2_IOPadIOVdd``    supply     681 to 761
4      ``u_pad_south_iovss_0``  IOVSS            ``sg13g2_IOPadIOVss``    supply     771 to 851
5      ``u_pad_south_vdd_0``    VDD              ``sg13g2_IOPadVdd``      supply     861 to 941
6      ``u_pad_south_vss_0``    VSS              ``sg13g2_IOPadVss``      supply     951 to 1031
7      ``u_pad_south_vdd_2``    VDD              ``sg13g2_IOPadVdd``      supply     1285 to 1365
8      ``u_pad_south_vss_2``    VSS              ``sg13g2_IOPadVss``      supply     1375 to 1455
9      ``u_pad_south_vdd_3``    VDD              ``sg13g2_IOPadVdd``      supply     1798 to 1878
10     ``u_pad_south_vss_3``    VSS              ``sg13g2_IOPadVss``      supply     1888 to 1968
11     ``u_pad_scan_out_0``     ``scan_out[0]``  ``sg13g2_IOPadOut16mA``  out        2243 to 2323
12     ``u_pad_scan_out_1``     ``scan_out[1]``  ``sg13g2_IOPadOut16mA``  out        2323 to 2403
13     ``u_pad_scan_out_2``     ``scan_out[2]``  ``sg13g2_IOPadOut16mA``  out        2403 to 2483
14     ``u_pad_scan_out_3``     ``scan_out[3]``  ``sg13g2_IOPadOut16mA``  out        2483 to 2563
15     ``u_pad_scan_out_4``     ``scan_out[4]``  ``sg13g2_IOPadOut16mA``  out        2563 to 2643
16     ``u_pad_scan_out_5``     ``scan_out[5]``  ``sg13g2_IOPadOut16mA``  out        2643 to 2723
17     ``u_pad_scan_out_6``     ``scan_out[6]``  ``sg13g2_IOPadOut16mA``  out        2723 to 2803
18     ``u_pad_scan_out_7``     ``scan_out[7]``  ``sg13g2_IOPadOut16mA``  out        2803 to 2883
19     ``u_pad_scan_out_8``     ``scan_out[8]``  ``sg13g2_IOPadOut16mA``  out        2883 to 2963
20     ``u_pad_scan_out_9``     ``scan_out[9]``  ``sg13g2_IOPadOut16mA``  out        2963 to 3043
=====  =======================  ===============  =======================  =========  ============

West, north to south
~~~~~~~~~~~~~~~~~~~~

=====  ======================  =================  =====================  =========  ============
Order  Pad                     Port or net        Cell                   Direction  Span (um)
=====  ======================  =================  =====================  =========  ============
1      ``u_pad_lane_data_0``   ``lane_data[0]``   ``sg13g2_IOPadIn``     in         2851 to 2931
2      ``u_pad_lane_data_1``   ``lane_data[1]``   ``sg13g2_IOPadIn``     in         2771 to 2851
3      ``u_pad_lane_clk_0``    ``lane_clk[0]``    ``sg13g2_IOPadIn``     in         2691 to 2771
4      ``u_pad_lane_data_2``   ``lane_data[2]``   ``sg13g2_IOPadIn``     in         2611 to 2691
5      ``u_pad_lane_data_3``   ``lane_data[3]``   ``sg13g2_IOPadIn``     in         2531 to 2611
6      ``u_pad_lane_frame_0``  ``lane_frame[0]``  ``sg13g2_IOPadIn``     in         2451 to 2531
7      ``u_pad_west_iovdd_0``  IOVDD              ``sg13g2_IOPadIOVdd``  supply     2361 to 2441
8      ``u_pad_lane_data_4``   ``lane_data[4]``   ``sg13g2_IOPadIn``     in         2201 to 2281
9      ``u_pad_lane_data_5``   ``lane_data[5]``   ``sg13g2_IOPadIn``     in         2121 to 2201
10     ``u_pad_lane_clk_1``    ``lane_clk[1]``    ``sg13g2_IOPadIn``     in         2041 to 2121
11     ``u_pad_lane_data_6``   ``lane_data[6]``   ``sg13g2_IOPadIn``     in         1961 to 2041
12     ``u_pad_lane_data_7``   ``lane_data[7]``   ``sg13g2_IOPadIn``     in         1881 to 1961
13     ``u_pad_lane_frame_1``  ``lane_frame[1]``  ``sg13g2_IOPadIn``     in         1801 to 1881
14     ``u_pad_west_iovss_0``  IOVSS              ``sg13g2_IOPadIOVss``  supply     1711 to 1791
15     ``u_pad_lane_data_8``   ``lane_data[8]``   ``sg13g2_IOPadIn``     in         1551 to 1631
16     ``u_pad_lane_data_9``   ``lane_data[9]``   ``sg13g2_IOPadIn``     in         1471 to 1551
17     ``u_pad_lane_clk_2``    ``lane_clk[2]``    ``sg13g2_IOPadIn``     in         1391 to 1471
18     ``u_pad_lane_data_10``  ``lane_data[10]``  ``sg13g2_IOPadIn``     in         1311 to 1391
19     ``u_pad_lane_data_11``  ``lane_data[11]``  ``sg13g2_IOPadIn``     in         1231 to 1311
20     ``u_pad_lane_frame_2``  ``lane_frame[2]``  ``sg13g2_IOPadIn``     in         1151 to 1231
21     ``u_pad_west_vdd_0``    VDD                ``sg13g2_IOPadVdd``    supply     1061 to 1141
22     ``u_pad_lane_data_12``  ``lane_data[12]``  ``sg13g2_IOPadIn``     in         901 to 981
23     ``u_pad_lane_data_13``  ``lane_data[13]``  ``sg13g2_IOPadIn``     in         821 to 901
24     ``u_pad_lane_clk_3``    ``lane_clk[3]``    ``sg13g2_IOPadIn``     in         741 to 821
25     ``u_pad_lane_data_14``  ``lane_data[14]``  ``sg13g2_IOPadIn``     in         661 to 741
26     ``u_pad_lane_data_15``  ``lane_data[15]``  ``sg13g2_IOPadIn``     in         581 to 661
27     ``u_pad_lane_frame_3``  ``lane_frame[3]``  ``sg13g2_IOPadIn``     in         501 to 581
28     ``u_pad_west_vss_0``    VSS                ``sg13g2_IOPadVss``    supply     411 to 491
=====  ======================  =================  =====================  =========  ============

Timing at the pins
------------------

Every window below is at the chip's pins, and the constraints in
``constraints/chip/func.sdc`` count from the clock at its pin, through the
pads. The names of the clocks and their periods are in
:doc:`specification`, section Clocks and modes.

===============  =========================================  ==================  ===============================================
Interface        Ports                                      Clock               Requirement at the pins
===============  =========================================  ==================  ===============================================
Sensor lane n    ``lane_data[4n+3:4n]``, ``lane_frame[n]``  ``lane_clk[n]``,    valid from 3.0 ns before to 3.0 ns after every
                                                            50 MHz, both edges  edge (input delay 3.0 min, 7.0 max, both edges)
Host data        ``tx_data[7:0]``, ``tx_frame``             ``tx_clk``,         the host needs 2.5 ns of setup and 2.5 ns of
                                                            39.0625 MHz,        hold at every edge (output delay 2.5 max,
                                                            both edges          -2.5 min, both edges)
Return lane      ``rx_data[3:0]``, ``rx_frame``             ``host_clk``,       valid from 10 ns before to 10 ns after the
                                                            25 MHz, rising      rising edge (input delay 10 min, 30 max)
Scan, ``func``   ``scan_in[9:0]``, ``scan_out[9:0]``        ``core_clk``        16 ns input and output delay, hold timed only
Scan, ``shift``  every input and output                     ``core_clk``,       the tester drives and strobes every pin 16 ns
                                                            25 MHz, rising      after the rising edge
Reset            ``rst_n``                                  none                asynchronous, see Power-up and resets
===============  =========================================  ==================  ===============================================

Each lane is centre-aligned. The sensor changes ``lane_data`` and
``lane_frame`` halfway between two ``lane_clk`` edges, and both edges
capture data, while ``lane_frame`` is used on the rising edge alone (see
:doc:`interface`, section Sensor lane). The four lane clocks have no relation
to each other or to ``core_clk``.

The host link is a forwarded clock. The data registers launch on the rising
edges of ``tx_clk2x`` (``core_clk`` / 2, every 12.8 ns) and the ``tx_clk``
register toggles on its falling edges, so every ``tx_clk`` edge sits 6.4 ns
after a data change, in the middle of the eye. This holds with no timing
exception. The host needs no relation between ``tx_clk`` and ``host_clk``.
``tx_clk`` is held low while ``rst_n`` is asserted and runs without pause
after its release, also while the output path is held in reset. Byte order
and framing are in :doc:`interface`, section Host output.

The return lane is single data rate on the rising edge of ``host_clk``, which
the host drives. It has no relation to ``core_clk``, and the receiver passes
requests to the core through a Gray-coded FIFO.

The project's own checks of the pins in run R9 (``make signoff``, on the
sign-off command's extraction of both levels), and the host output slacks
of the sign-off command in the same run:

================================================  ============  ===============  ===============
Figure                                            Limit         Slow             Fast
================================================  ============  ===============  ===============
Lane input spread, data minus clock, per lane     1.0 ns        0.092 to 0.106   0.036 to 0.042
Host output spread, ``tx_clk`` and its 9 outputs  1.0 ns        0.557 ns         0.115 ns
Host output setup slack against the 2.5 ns        0             +2.389 ns        +2.501 ns
Host output hold slack against the 2.5 ns         0             +2.493 ns        +3.122 ns
``core_clk`` insertion and skew                   6.0, 0.8 ns   2.93, 0.393 ns   1.26, 0.205 ns
``lane_clk`` insertion and skew                   3.5, 0.5 ns   2.06, 0.096 ns   0.86, 0.039 ns
``host_clk`` insertion and skew                   3.5, 0.5 ns   1.74, 0.175 ns   0.75, 0.113 ns
================================================  ============  ===============  ===============

The host output spread is the worse of the minimum and maximum delays.
Clock insertion counts from the pad's input. The ``tx_clk`` divider takes a
tap of the ``core_clk`` tree ahead of the other registers on purpose, and the
clock script reports it apart. The report of both corners, per pin, is part
of the hand-off.

Loads and board-side assumptions
--------------------------------

Every input is timed from the edge at its pad pin. The board must deliver
edges there as fast as the kit's ``sg13g2_buf_4`` driving the pad, about
0.5 ns at the slow corner, which the constraints
(``constraints/chip/boundary.sdc``) and sign-off use as the model of every
sender in both modes. The specification, section Board-side drive, gives
the edges per corner and what slower edges cost the lane clocks. The bond
pad, bond wire, package and trace are the board's load, not the chip's. In
``func`` every output (``tx_clk``, ``tx_data``, ``tx_frame`` and
``scan_out``) carries 10 pF, and in ``shift`` every output carries the
tester's 10 pF, as the chip's limits give. The windows of the timing table
hold at the chip's pins, so any difference in board delay between a clock
and its data must fit in the sender's margin. For the lanes and the return
lane that is the sensor's and the host's own budget. For the host data it
is the output slack above.

Power-up and resets
-------------------

We ask the board to follow this sequence. Steps 2 to 4 are what the chip
testbench and the four-state reset run do:

#. Hold ``rst_n`` low while VDD and IOVDD come up. We have studied no order
   between the two supplies.
#. Start ``core_clk``, the four lane clocks and ``host_clk``, and keep
   ``rst_n`` low for at least 400 ns with every clock running. ``test_mode``
   and ``scan_en`` stay low.
#. Release ``rst_n``. It is asserted asynchronously everywhere and released
   through a two-stage synchronizer in each clock domain, so its rising edge
   needs no timing against any clock. ``tx_clk`` starts to toggle, and
   ``tx_data`` and ``tx_frame`` stay 0 until the first record.
#. Each partition waits for the first TIME word on its lane, writes its
   whole time surface in 256 core cycles and then sets STATUS[0]. Words that
   arrive meanwhile wait in the lane FIFO (:doc:`interface`, section Time
   surface).

Three more resets act on one part alone. Their effects, and what the other
side of each crossing sees, are in :doc:`interface`, section Clocks, modes
and resets. Their minimum lengths are:

=============  =======================================================  ===============================
Reset          How it is asserted                                       Minimum length
=============  =======================================================  ===============================
``rst_n``      pin low                                                  400 ns
lane reset     LANE_CONTROL[0] of a partition (chip address 0x0100 +    32 core cycles (204.8 ns)
               16n, or 0x0140 for all four)
output reset   CONTROL[0] (chip address 0x0001)                         32 core cycles (204.8 ns)
break          ``rx_frame`` held high                                   256 ``host_clk`` cycles (10.24 us)
=============  =======================================================  ===============================

A lane reset shorter than 32 core cycles is not supported, and the lane
reset bit is for functional mode only.

Configuration bring-up
----------------------

After ``rst_n`` the receiver expects sequence number 0. Every accepted
packet advances it by one, modulo 256. A malformed packet has no effect
beyond its count in MALFORMED (chip address 0x0020 + cause), except that a
sequence fault makes the receiver expect the packet's own number plus one,
so the next good packet from a host that lost one is accepted. Packets must
be at least one ``host_clk`` cycle apart. The packet format, the check word
and the causes are in :doc:`interface`, section Return lane and
configuration packets.

A good first packet reads the ID register. With sequence 0 it is 16
nibbles, sent most significant first with ``rx_frame`` high throughout:

======  ======  ========  ======  =======  ======
Header  Length  Sequence  Type    Address  Check
======  ======  ========  ======  =======  ======
A5      10      00        02      0000     C603
======  ======  ========  ======  =======  ======

The reply is the record 0x8000_0000_4556_4341, which leaves as the bytes
80 00 00 00 45 56 43 41 with ``tx_frame`` high for the first two. The next
packet carries sequence 1.

TRACK_RADIUS (8), AGE_LIMIT (12000) and FRESH_WINDOW (1000) come out of
reset at usable values. AGE_LIMIT and FRESH_WINDOW should only be changed
while the lanes are held in reset. A host does that by writing 1 to 0x0140,
then the new values to 0x0141 and 0x0142, then 0 to 0x0140. Each partition
then sets up its surface again on the next TIME word.

A host that has lost count of the sequence, or wants to clear the receiver,
sends a break: ``rx_frame`` high for 256 ``host_clk`` cycles. From the 256th
cycle until ``rx_frame`` falls the receiver and both sides of the host FIFO
are held in reset. The packet in progress and the requests still in the
FIFO are discarded without being counted, and the expected sequence number
returns to 0. Registers and counters keep their values, so the host simply
starts again with sequence 0. No packet can imitate a break, since a frame
longer than 64 nibbles is already malformed.

Scan test
---------

In test mode (``test_mode`` = 1) a clock mux at the root of every clock
domain selects the ``core_clk`` pad, every reset synchronizer is bypassed,
and ``rst_n`` must be held high. ``scan_en`` = 1 shifts and ``scan_en`` = 0
captures. The tester runs ``core_clk`` at 25 MHz (40 ns), drives every input
and strobes every output 16 ns after the rising edge, and loads every output
with 10 pF. The ``shift`` mode of the sign-off leaves ``scan_en`` free, so
both shift and capture cycles are timed at 25 MHz. The lane clock and
``host_clk`` pins reach only their test muxes in this mode.

There are ten chains. Chain i runs from ``scan_in[i]`` through the segment i
of ``u_quad0``, ``u_quad1``, ``u_quad2`` and ``u_quad3`` in turn, then
through segment i of the top to ``scan_out[i]``. Each level splits its scan
flops into ten segments of equal length, to within a few flops. A lockup
latch (``sg13g2_dllrq_1``, open while its clock is low) ends every partition
segment and stands at every change of clock tree inside a level. The top
segment ends in a rising-edge flop on ``core_clk`` beside the south pads,
with no latch, because a latch there would drive ``scan_out`` half a cycle
late (:doc:`specification`, section Clocks and modes).

A partition has 4,822 scan flops and the top 5,796, so the chains hold
25,084 flops in all. Four flops of each partition, the lane capture
registers on the falling edge of ``lane_clk``, and the ``tx_clk`` divider in
the top are not scanned. The lengths as built come from the scan stitching
of the placement step of both levels (``build/quad/logs/3_place.log`` and
``build/chip/logs/3_place.log``, run R9), and the scan flush of the R9
netlists measured the same totals. Each level has 14 lockup latches. The
partition's latches were counted along each chain in its final netlist (the
partition's layout is the same since R4); the top's 14 were not counted per
chain on the R9 layout.

=====  =========================  ===========  ======  ========================
Chain  Flops in each partition    Top flops    Total   Lockup latches in each
                                                       partition
=====  =========================  ===========  ======  ========================
0      482                        579          2,507   3
1      482                        580          2,508   1
2      482                        579          2,507   1
3      482                        580          2,508   2
4      483                        579          2,511   1
5      482                        580          2,508   1
6      482                        579          2,507   2
7      482                        580          2,508   1
8      482                        579          2,507   1
9      483                        581          2,513   1
=====  =========================  ===========  ======  ========================

In chain 0 the 124 lane-clock flops of each partition sit in the middle of
the segment, between two latches, so that every scan port of the partition
is timed against ``core_clk``. Loading the longest chain once takes 2,513
shift cycles, 100.5 us at 25 MHz.

The flush (``make scan-flush``, ``tb/scan/evcat_scan_tb.sv``) simulates the
routed netlists of both levels with the kit's cell models. It holds
``test_mode``, ``scan_en`` and ``rst_n`` at 1, and every input but
``core_clk`` and ``scan_in`` at 0.
Each chain gets its own 32-bit xorshift stream (shifts 13, 17 and 5, seeded
with 0x9E3779B9 times the chain number plus one), whose bit 0 is applied to
``scan_in[i]`` at each falling edge of ``core_clk``. ``scan_out[i]`` is
sampled 1 ns before the next rising edge. The run lasts 12% of the scan
flops plus 300 cycles (3,310 cycles for the chip). The expected output is
the input stream delayed by exactly the chain's length n: ``scan_out[i]``
in cycle k must equal ``scan_in[i]`` of cycle k - n in every cycle from n to
the end, and at least 200 such cycles must remain. What comes out in the
first n cycles is the chains' unknown start state and is not checked. The
bench prints the length it finds for each chain and ``SCAN PASS``. On the R9
netlists every chain passed at the lengths in the table, with 797 to 803
bits returned. The flush's self-test cuts one chain in a copy of the
partition netlist and expects the flush to fail on that chain alone.

Power and static IR drop
------------------------

Power comes from the sign-off command's power check on the sustained
workload of the chip testbench, in ``func`` at the typical corner (1.2 V, 25
C), with ``core_clk`` at 6.4 ns, the lane clocks at 20 ns and ``host_clk`` at
40 ns over 56.0 us of activity. Static IR drop comes from its IR check, with
ideal supplies at the pad pins.

=========================================  ===================  =============  ================
Figure                                     Value                Limit          Run
=========================================  ===================  =============  ================
Chip power, workload, typical              343.1 mW             \-             R9
Of which each partition, own workload      73.0 mW              \-             R9
Of which the pads                          6.7 mW               \-             R9
Static drop in the partition, VDD / VSS    0.109% / 0.084%      1%             R9
Static drop in the chip, VDD / VSS         1.21% / 1.28%        2%             R9
Summed over the levels, VDD / VSS          1.32% / 1.36%        3%             ``make ir-sum``, R9
=========================================  ===================  =============  ================

At 1.2 V the 343.1 mW are about 286 mA. The four partitions take 292 mW of
it, counted from the partition's own workload run rather than the chip's,
and the top's cells, SRAMs and pads the other 51 mW. The report does not
split the pads' share between VDD and IOVDD. The activity comes from a
simulation without cell delays, so glitch power is left out. The worst drop
on both rails lies over ``u_quad1``. The IR check leaves out the pads' own
current and does not analyse IOVDD and IOVSS, which feed no logic cell.

Hand-off files
--------------

``make handoff`` builds ``build/handoff/`` from the final databases of both
levels and the sign-off command's last run of each, so ``make signoff``
comes first. The SPEF handed off is that run's extraction, and the target
fails when a run did not read the present layout or when the skew report
misses a budget. Every file there is rebuilt by that target, and none is
committed; ``manifest.txt`` lists each with its size, checksum, the commit
and the sign-off run that read it.

=====================================  ===============  ===========================================
File                                   Levels           Variants
=====================================  ===============  ===========================================
GDS with seal ring and fill            chip             \-
Final netlist                          quad, chip       with and without supply pins
SDC                                    quad, chip       ``func`` and ``shift``
SPEF                                   quad, chip       slow, typical, fast
LEF                                    quad, chip       \-
Liberty                                quad, chip       slow, typical, fast
Lane and host-output skew report       chip             slow and fast
Manifest                               \-               lists every file of the hand-off
=====================================  ===============  ===========================================

Open items
----------

Both levels pass the sign-off command in run R9 (``make signoff`` from a
clean checkout), and the pending list is empty. The README lists the
chip's surviving mutants and the remaining weaknesses.

For the chip and board team the open points are these:

- The chip was closed with every sender modelled as an ``sg13g2_buf_4`` at
  the pad. Slower board edges were not closed (see Loads and board-side
  assumptions).
- The order of the VDD and IOVDD supplies at power-up has not been studied.
- The IR check covers VDD and VSS of the core only, without the pads' own
  current, and the power figure omits glitch power.
- Scan is checked by the shift flush alone. No capture patterns have been
  generated or simulated.
