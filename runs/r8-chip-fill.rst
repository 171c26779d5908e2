R8: the chip with its own density fill
======================================

Layout commit 98e21d9 (chip, as R7), with the GDS filled by
``layout/chip/fill.py`` (commit 1584cae) in place of the kit's fill script.
``signoff run signoff/chip.toml --record`` ran every check in 73 minutes of
wall time (DRC alone took 4,380 s with the denser fill).

DRC has no violation: every density floor is met, and the fill breaks none
of the filler width, spacing, grid or keep-out rules. LVS passes with the
new fill too. The run still ended **SIGNOFF FAIL**, for one reason only:
``signoff/pending`` still carried the row for the chip's density rules, and
the command fails a pending row under which nothing fails. The row is gone
since. No run has been made after its removal, so the verdict that the
present files give (expected OPEN, on the mutants' tool row alone) has not
been seen.

Density of the filled chip, global, from the kit's density deck as read on
a whole-chip DRC run of the same GDS (windows of 800 um from our own
measurement, which matched the deck's):

==========  ===============  ===================
Layer       R7               R8
==========  ===============  ===================
Activ       34.2%            38.7% (34.1 to 47.5)
GatPoly     14.6%            18.8%
Metal2      32.1%            42.1% (31.1 to 48.9)
Metal3      39.8%            48.4% (34.3 to 59.4)
Metal4      39.0%            54.5% (38.0 to 63.8)
Metal5      38.1%            52.5% (39.2 to 61.8)
TopMetal1   39.0%            46.9%
TopMetal2   45.4%            56.7%
==========  ===============  ===================

The R7 column was measured on an earlier layout of the same floorplan with
the kit's metal fill. Every other figure equals R7's, since the layout is
the same: setup +0.111 ns, hold +0.118 ns, static drop 1.20% on VDD and
1.27% on VSS.

Excerpt::

    PASS  lvs          27 of 27 items passed, 2129 s
    FAIL  drc          3 of 4 items passed, 4380 s
            fail pending/*: nothing fails under the pending row chip:drc: remove the row
    SIGNOFF FAIL chip (not signed off): 28 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, faults, record
