Runs
====

Each run is named by its number and the commit it was built from. Figures
are at the slow corner (1.08 V, 125 C) with 5% OCV and the limits'
uncertainty, unless a record says otherwise. Hold WNS is the worst over
every corner and mode that the run timed, and the record names its
corner. Overflow counts gcell edges over their
full capacity at global route; edges over the capacity that the layer
adjustments leave, but with free tracks, are given in the record. Placement
figures use ideal clocks. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 8ca0e91
     - quad
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 501,945 (566,334 with scan)
     - :doc:`r1-first-synthesis`
   * - R1
     - 8ca0e91
     - chip
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 528,478 (611,694 with scan)
     - :doc:`r1-first-synthesis`
   * - R2
     - 8ca0e91
     - quad
     - placement
     - +0.074
     - 0
     - -0.632
     - \-
     - \-
     - 593,557
     - :doc:`r2-first-placement`
   * - R2
     - 8ca0e91
     - chip
     - placement
     - -1.710
     - -17.07
     - -0.326
     - \-
     - \-
     - 643,722
     - :doc:`r2-first-placement`
   * - R3
     - 461a228
     - quad
     - sign-off (routed, GDS)
     - +0.166
     - 0
     - +0.014
     - 0
     - 0
     - 654,523
     - :doc:`r3-partition-first-signoff`
   * - R4
     - a037fd5
     - quad
     - sign-off (routed, GDS): PASS
     - +0.281
     - 0
     - +0.094
     - 0
     - 0
     - 641,695
     - :doc:`r4-partition-signoff-pass`
   * - R5
     - 2fefa67
     - chip
     - sign-off (routed, GDS): FAIL
     - +0.063
     - 0
     - +0.077
     - 0
     - open
     - 684,227
     - :doc:`r5-chip-first-signoff`
   * - R6
     - dcc85f3
     - chip
     - sign-off without decks: FAIL (crossings, ir)
     - +0.124
     - 0
     - +0.093
     - 0
     - \-
     - 689,700
     - :doc:`r5-chip-first-signoff`
   * - R7
     - 98e21d9
     - chip
     - sign-off (routed, GDS): OPEN (drc density, mutants tool row)
     - +0.111
     - 0
     - +0.118
     - 0
     - density only
     - 678,736
     - :doc:`r7-chip-signoff-open`
   * - R8
     - 1584cae
     - chip
     - sign-off (routed, GDS, own fill): FAIL on a stale pending row only
     - +0.111
     - 0
     - +0.118
     - 0
     - 0
     - 678,736
     - :doc:`r8-chip-fill`
   * - R9
     - 5f55b2c
     - quad
     - sign-off from a clean checkout (make signoff): PASS
     - +0.281
     - 0
     - +0.094
     - 0
     - 0
     - 641,695
     - :doc:`r9-closing-signoff`
   * - R9
     - 5f55b2c
     - chip
     - sign-off from a clean checkout (make signoff): PASS
     - +0.233
     - 0
     - +0.035
     - 0
     - 0
     - 672,914
     - :doc:`r9-closing-signoff`
   * - R10
     - f12a712
     - quad
     - release run (--release) on R9's build: PASS
     - +0.281
     - 0
     - +0.094
     - 0
     - 0
     - 641,695
     - :doc:`r10-release`
   * - R10
     - f12a712
     - chip
     - release run (--release) on R9's build: PASS
     - +0.233
     - 0
     - +0.035
     - 0
     - 0
     - 672,914
     - :doc:`r10-release`
   * - R11
     - d16e096
     - quad
     - release 1.1, sign-off from a clean checkout (make signoff): PASS
     - +0.131
     - 0
     - +0.136
     - 0
     - 0
     - 445,624
     - :doc:`r11-release-1.1-closing`
   * - R11
     - d16e096
     - chip
     - release 1.1, sign-off from a clean checkout (make signoff): PASS
     - +0.149
     - 0
     - +0.078
     - 0
     - 0
     - 610,776
     - :doc:`r11-release-1.1-closing`
   * - R12
     - a9ff640
     - quad
     - release 1.1, release run (--release) on R11's build: PASS
     - +0.131
     - 0
     - +0.136
     - 0
     - 0
     - 445,624
     - :doc:`r12-release-1.1`
   * - R12
     - a9ff640
     - chip
     - release 1.1, release run (--release) on R11's build: PASS
     - +0.149
     - 0
     - +0.078
     - 0
     - 0
     - 610,776
     - :doc:`r12-release-1.1`
   * - R13
     - 7b1751c
     - quad
     - design, bench and mutants only: 27 of 30 (13 proved equivalent)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r13-mutant-survivors`
   * - R13
     - 903bbcb
     - chip
     - design, bench and mutants only: 30 of 30
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r13-mutant-survivors`
   * - R14
     - d2b8684
     - quad
     - release 1.2, first layout: sign-off failed the record check only
     - +0.103
     - 0
     - +0.123
     - 0
     - 0
     - 447,590
     - :doc:`r14-release-1.2-layout`
   * - R14
     - d2b8684
     - chip
     - release 1.2, first layout: sign-off failed constrained, levels, record
     - +0.312
     - 0
     - +0.114
     - 0
     - 0
     - 610,511
     - :doc:`r14-release-1.2-layout`
   * - R14
     - 47a0582
     - chip
     - global route with the kit's via resistance: missed, not routed
     - -0.105
     - \-
     - +0.104
     - 0
     - \-
     - \-
     - :doc:`r14-release-1.2-layout`
   * - R15
     - e2604da
     - quad
     - release 1.2, closing run (clean checkout): SIGNOFF PASS
     - +0.221
     - 0
     - +0.138
     - 0
     - 0
     - 449,871
     - :doc:`r15-release-1.2-closing`
   * - R15
     - ecffdc4
     - chip
     - release 1.2, closing run, chip repeated after the exceptions fix: SIGNOFF PASS
     - +0.423
     - 0
     - +0.075
     - 0
     - 0
     - 613,298
     - :doc:`r15-release-1.2-closing`
   * - R16
     - 09072db
     - quad
     - release 1.2, release run (--release) on R15's build: PASS
     - +0.221
     - 0
     - +0.138
     - 0
     - 0
     - 449,871
     - :doc:`r16-release-1.2`
   * - R16
     - 52fa87f
     - chip
     - release 1.2, release run (--release) on R15's build: PASS
     - +0.423
     - 0
     - +0.075
     - 0
     - 0
     - 613,298
     - :doc:`r16-release-1.2`
   * - R17
     - bc08ac7
     - quad
     - release 1.2, clean closing run without a stop: SIGNOFF PASS
     - +0.221
     - 0
     - +0.138
     - 0
     - 0
     - 449,871
     - :doc:`r17-release-1.2-clean`
   * - R17
     - bc08ac7
     - chip
     - release 1.2, clean closing run without a stop: SIGNOFF PASS
     - +0.423
     - 0
     - +0.075
     - 0
     - 0
     - 613,298
     - :doc:`r17-release-1.2-clean`
   * - R17
     - bc08ac7
     - quad
     - release 1.2, release run (--release) on R17's build: PASS
     - +0.221
     - 0
     - +0.138
     - 0
     - 0
     - 449,871
     - :doc:`r17-release-1.2-clean`
   * - R17
     - bc08ac7
     - chip
     - release 1.2, release run (--release) on R17's build: PASS
     - +0.423
     - 0
     - +0.075
     - 0
     - 0
     - 613,298
     - :doc:`r17-release-1.2-clean`
   * - R18
     - 226a747
     - units
     - unit benches in the simulator and Verilator: 13 pass, 1 listed miss, same verdicts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r18-unit-benches-two-simulators`
   * - R19
     - f1a686e
     - quad
     - release 1.2 after the fix of finding 18, clean closing run: SIGNOFF PASS
     - +0.207
     - 0
     - +0.142
     - 0
     - 0
     - 453,772
     - :doc:`r19-release-1.2-closing`
   * - R19
     - f1a686e
     - chip
     - release 1.2 after the fix of finding 18, clean closing run: SIGNOFF PASS
     - +0.363
     - 0
     - +0.067
     - 0
     - 0
     - 609,999
     - :doc:`r19-release-1.2-closing`
   * - R19
     - f1a686e (record uncommitted, then b14eb71)
     - quad
     - release 1.2, release run (--release) on R19's build: PASS
     - +0.207
     - 0
     - +0.142
     - 0
     - 0
     - 453,772
     - :doc:`r19-release-1.2-closing`
   * - R19
     - f1a686e (record uncommitted, then b14eb71)
     - chip
     - release 1.2, release run (--release) on R19's build: PASS
     - +0.363
     - 0
     - +0.067
     - 0
     - 0
     - 609,999
     - :doc:`r19-release-1.2-closing`
   * - R20
     - c181bfd
     - quad
     - release 1.3 (findings 19 to 21), clean closing run: SIGNOFF PASS
     - +0.155
     - 0
     - +0.121
     - 0
     - 0
     - 449,917
     - :doc:`r20-release-1.3-closing`
   * - R20
     - c181bfd
     - chip
     - release 1.3 (findings 19 to 21), clean closing run: SIGNOFF PASS
     - +0.514
     - 0
     - +0.102
     - 0
     - 0
     - 611,030
     - :doc:`r20-release-1.3-closing`
   * - R20
     - c181bfd (record uncommitted, then caabf04)
     - quad
     - release 1.3, release run (--release) on R20's build: PASS
     - +0.155
     - 0
     - +0.121
     - 0
     - 0
     - 449,917
     - :doc:`r20-release-1.3-closing`
   * - R20
     - c181bfd (record uncommitted, then caabf04)
     - chip
     - release 1.3, release run (--release) on R20's build: PASS
     - +0.514
     - 0
     - +0.102
     - 0
     - 0
     - 611,030
     - :doc:`r20-release-1.3-closing`
   * - R21
     - 36802f5 (record uncommitted, then committed with this record)
     - quad
     - release 1.4 (finding 22), clean closing run: SIGNOFF PASS, layout identical to R20's
     - +0.155
     - 0
     - +0.121
     - 0
     - 0
     - 449,917
     - :doc:`r21-release-1.4-closing`
   * - R21
     - 36802f5 (record uncommitted, then committed with this record)
     - chip
     - release 1.4 (finding 22), clean closing run: SIGNOFF PASS
     - +0.512
     - 0
     - +0.087
     - 0
     - 0
     - 607,456
     - :doc:`r21-release-1.4-closing`
   * - R21
     - 36802f5 (record uncommitted, then committed with this record)
     - quad
     - release 1.4, release run (--release) on R21's build: PASS
     - +0.155
     - 0
     - +0.121
     - 0
     - 0
     - 449,917
     - :doc:`r21-release-1.4-closing`
   * - R21
     - 36802f5 (record uncommitted, then committed with this record)
     - chip
     - release 1.4, release run (--release) on R21's build: PASS
     - +0.512
     - 0
     - +0.087
     - 0
     - 0
     - 607,456
     - :doc:`r21-release-1.4-closing`
