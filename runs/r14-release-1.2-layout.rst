R14: layout of release 1.2 with the slow sender
===============================================

Release 1.2 makes an ``sg13g2_buf_1`` at every input pad the sign-off case
and keeps the ``sg13g2_buf_4`` of release 1.1 as a second case that must
also pass. These runs took the layout there, on the RTL of release 1.1,
each level rebuilt from the first stage that its changed inputs reach.
They went on the working build, not a clean checkout; run R15 is the
closing run that repeats them from one.

What changed in the constraints
-------------------------------

- The chip's boundary constraints and sign-off configuration drive every
  input from an ``sg13g2_buf_1`` (2.04 ns rising and 1.56 ns falling at the
  pad at the slow corner). ``constraints/chip/board_edge.sdc`` now holds
  the ``sg13g2_buf_4`` of the second case.
- The partition's lane budget went from 2.5 to 7.5 ns to 1.4 to 8.6 ns
  (``make lane-window``). Even the fast sender broke the old one at the
  slow corner, at 2.27 to 7.78 ns on R11's layout.
- The ``func`` constraints of the chip drop setup on the scan data inputs
  that the top's lockup latches on ``core_clk`` and its divided clocks
  feed. On R11's layout with slow edges this was the one failing path:

  ========================  ==============  ==============  ================
  Path (flat, slow, func)   Fast sender     Slow sender     After the change
  ========================  ==============  ==============  ================
  ``scan_lockup_11`` into   +0.058 ns       -0.565 ns       setup not timed,
  ``u_tx_toggle_reset``                                     hold timed
  ``stage1`` SCD
  ========================  ==============  ==============  ================

  Lines of the slow-sender report before the change (R11's layout, flat,
  slow corner). The pad passes the falling edge of ``core_clk`` in
  1.420 ns and the rising one in 0.109 ns::

      Startpoint: scan_lockup_11 (negative level-sensitive latch clocked by core_clk)
      Endpoint: u_clocks.u_tx_toggle_reset.stage1$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tx_clk_toggle)
                                  3.200    3.200   clock core_clk (fall edge)
           2    0.233    1.171    0.912    4.112 v core_clk (in)
           1    0.013    0.188    1.420    5.532 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
                         0.052    0.000    8.095 ^ u_clocks.u_tx_toggle_reset.stage1$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
                                  6.400    6.400   clock tx_clk_toggle (rise edge)
           2    0.195    1.226    0.809    7.209 ^ core_clk (in)
           1    0.012    0.106    0.109    7.317 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
                                 -0.565   slack (VIOLATED)

  The first form of the exception, bounded by clocks (``-from core_clk
  -through`` the latches ``-to`` the core clocks), left sign-off's
  exceptions check unable to match it, and a form without the clock bound
  took the crossing bound off nine paths from latches on ``host_clk``
  (sign-off's constrained check). The exception now lists the SCD pins by
  query: five on this layout, each fed by a latch on ``core_clk``,
  ``tx_clk2x`` or ``tx_clk_toggle`` into a flop on the same clocks. Hold on
  them stays timed (R15 gives the figures).

First layout
------------

The partition rebuilt from synthesis met setup at global route (+0.135 ns,
no gcell over its capacity without free tracks) and ended at +0.112 ns
setup and +0.109 ns hold on the flow's extraction. Its sign-off run failed
only the record check (wire length 2.5% over R11's), at +0.103 ns setup.
The chip met at global route (+0.281 ns) and ended at +0.184 ns. Its
sign-off run failed constrained (the exception above), the record check and
the levels check that follows from the partition's record. DRC, LVS,
mutants (the chip's survivors 7, 20 and 21 are caught now, see R13) and
every other check passed.

The own checks then found two misses on that layout:

- Host output spread 1.298 ns at the slow corner in both cases (limit
  1.0 ns). The ``tx_clk`` register stood 1.8 mm from its pad with a long
  wire behind it, while the data registers sat beside theirs. The cause
  was the scan swap: it makes a new instance for each flop, and the new
  ones had left the floorplan's tx cluster fence, which kept only its clock
  gate. R11 had the same fault and passed with 0.364 ns by the placer's
  choice alone. ``layout/common/scan.tcl`` now keeps each swapped flop in
  its group.
- Flat setup -0.032 ns on a partition path from an engine's phase register
  to bank 1's ``event_read``, with sign-off's extraction, where the flow's
  own extraction gave +0.112 ns. The two extractions agreed on capacitance
  (median ratio 0.98) but sign-off's wire resistance was 4.1 times the
  flow's (median over 7,551 nets). The platform's RC settings give Via1 to
  TopVia2 a tenth of the kit's resistance (2 ohms against 20), and the
  extractor reads the database's values. With the kit's values the two
  extractions agree to 0.4% in resistance. ``layout/common/vias.tcl`` now
  sets every cut layer from the kit's technology LEF in each layout stage
  and in the own checks that extract.

Second layout
-------------

With the kit's via resistance the partition met at global route
(+0.143 ns) and ended at +0.108 ns setup and +0.137 ns hold on an
extraction that now matches sign-off's. The chip missed at global route by
0.105 ns, so the router refused it. The worst path was the record queue's
SRAM read into ``read_word``: 5.59 ns from the SRAM's clock to its data,
and the tree had clocked the SRAM 0.6 ns after the read registers.
``layout/chip/cts.tcl`` now moves each top SRAM's clock to the core_clk
tree net nearest to 0.5 ns ahead of the earliest register that takes its
read data (0.30 and 0.32 ns on this layout), as it already does for the
tx_clk divider. The SRAMs' inputs have about 5 ns to spare, and an earlier
clock only eases their hold.

=========================  ============  ============  ============
Chip, flow's extraction    First         Second        Third
=========================  ============  ============  ============
Setup at global route      +0.281 ns     -0.105 ns     +0.372 ns
Setup after the ECO        +0.184 ns     not routed    +0.101 ns
Hold after the ECO         +0.137 ns     not routed    +0.125 ns
=========================  ============  ============  ============

Not checked here: the second and third layouts had no sign-off run of
their own before R15.
