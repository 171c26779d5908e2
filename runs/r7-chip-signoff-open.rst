R7: the chip's second whole sign-off
====================================

Layout commit 98e21d9 (chip), with the partition of R4, whose layout the
rebuild reproduced byte for byte. ``signoff run signoff/chip.toml --record``
ran every check in 56 minutes of wall time and ended **SIGNOFF OPEN**: 28
checks pass, and the two that don't are on the pending list, ``drc`` (the
density rules alone) and ``mutants`` (tool row).

What changed since R5 and R6
----------------------------

Static drop on VDD was 2.5% against 0.9% on VSS. The voltage map showed the
east half of the core starved on VDD: the power grid generator's own pad
connections had run VSS straps from the east and west pad rails right
across the core, which pushed out 18 of the 43 VDD straps and kept every
VDD strap off the east ring. The ring no longer connects to the pads by
itself. Each supply pad gets straps of our own, at most 27 um wide and 5 um
clear of every other grid shape, and the west VSS straps, whose ring the
generator leaves only between the partitions, are carried on to the pad
ring's VSS rail (commit a0f2e47). This also removed the 60 um pad straps
that needed slits.

Once the grid changed, the routed repair strung 822 buffers along the core
reset and recovery failed by 0.83 ns in the flow. repair_design had already
built that net as a chain of 20 buffers (3.9 ns). Each reset net behind a
synchronizer's bypass is now a tree cut by place into groups of eight, and
the timing repairs leave it alone (1cead0f); recovery holds 0.66 ns. The
routed chip then takes a second round of repair in its ECO stage (9e027dc),
which took the flow's own setup figure from -0.103 to +0.061 ns.

The scan stitching could still leave a synchronizer's first stage feeding a
lockup latch, because a run of the tracker's ``stage1_keys`` registers at a
segment's end pulled a second stage away from its first. Only true first
stages count now (d84dff5), and ``crossings`` passes.

=====================================  ===============  ===============
Figure                                 R5 (2fefa67)     R7 (98e21d9)
=====================================  ===============  ===============
Verdict                                FAIL             OPEN
Setup slack, func slow                 +0.063 ns        +0.111 ns
Hold slack, worst corner and mode      +0.077 ns        +0.118 ns
Recovery slack, func slow              \-               +0.664 ns
Static IR drop, VDD / VSS              2.54% / 0.90%    1.20% / 1.27%
Crossings                              fail             pass
LVS                                    fail (a short)   pass
Routing                                fail (a short)   pass
Coverage, lines / branches             98.5% / 97.5%    98.5% / 97.7%
Power, workload at typical             342.3 mW         342.5 mW
Cell area                              684,227 um2      678,736 um2
DRC rules failing                      19               7 (density)
=====================================  ===============  ===============

The setup figure's worst path is the tracker's flow SRAM read data
(``u_tracker.u_flow_sram.u_macro/A_DOUT[24]`` to ``stage5_stored_flow[24]``).

What stays open
---------------

``drc``, under its pending row: global density under the kit's floors for
Activ (AFil.g), GatPoly (GFil.g) and Metal2 (M2.j), and 800 um windows
under 25% on Metal2 (24), Metal3 (8), Metal4 (11) and Metal5 (15). The GDS
carries the kit's metal fill and our own Activ and GatPoly fill. The rules
that R5 failed on the seal ring's corners, the TopVia2 arrays and the pad
straps' slits are clean.

``mutants``, under its tool row: the mutated chip netlist still stops the
simulator with BLKANDNBLK (tried again in this session).

Excerpt of the run's summary lines::

    PASS  crossings    9 of 9 items passed, 660 s
    PASS  routing      6 of 6 items passed, 692 s
    OPEN  mutants      0 of 1 items passed, 794 s
    PASS  gatesim      12 of 12 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  lvs          27 of 27 items passed, 1989 s
    OPEN  drc          3 of 10 items passed, 3360 s
    SIGNOFF OPEN chip (not signed off): 28 passed; open: mutants, drc; not applicable: frozen, rebuilt, faults, record
