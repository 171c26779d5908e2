R10: release runs and the hand-off
==================================

From the clean checkout of R9, after its ``make signoff``, at commit
f12a712 (R9's commit with the skew self-test's fix; the flow's inputs are
unchanged, so the build is R9's), with the records that R9 wrote:

- ``signoff run signoff/quad.toml --release -j 6`` ended **SIGNOFF PASS**
  in 9.5 minutes: 30 checks passed, and the record check found every main
  figure within 2% of ``runs/signoff.csv``.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` ended **SIGNOFF PASS** in 68 minutes: 31
  checks passed (DRC 4,024 s), with the partition's report of R9 for the
  levels check.

Every figure of both release reports equals R9's but the benches' wall
time (``rtl_simulation_s``), so the README's targets, which are R9's, are
the release's too.

Excerpt of the partition's release run::

    PASS  drc          3 of 3 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 528 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt of the chip's release run::

    PASS  lvs          27 of 27 items passed, 2266 s
    PASS  mutants      3 of 3 items passed, 2625 s
    PASS  drc          3 of 3 items passed, 4024 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The release run of the partition went to ``build/signoff/quad.release`` and
the chip's to ``build/signoff/chip.release``, so that the hand-off and the
project's own checks kept reading R9's runs of the same build.

``make handoff`` on the same build wrote ``build/handoff/`` in 38 seconds,
with both levels' reports read as SIGNOFF PASS and every handed-off layout,
GDS and partition view the one that its run read. Its skew report
(excerpt)::

    skew report slow: all passed
    PASS  lane 1 spread slow           0.106 ns (limit 1.0), rise edge, data fall, max delays
    PASS  host outputs max slow        0.557 ns (limit 1.0) from tx_data[2] to tx_clk, 10 of 10 pins
    PASS  host outputs min slow        0.176 ns (limit 1.0) from tx_data[2] to tx_clk, 10 of 10 pins
    PASS  core_clk insertion slow      2.925 ns (limit 6.0)
    PASS  lane_clk3 insertion slow     2.057 ns (limit 3.5)
    PASS  host_clk insertion slow      1.741 ns (limit 3.5)
    skew report fast: all passed
    PASS  lane 1 spread fast           0.042 ns (limit 1.0), rise edge, data fall, max delays
    PASS  host outputs max fast        0.115 ns (limit 1.0) from tx_data[2] to tx_clk, 10 of 10 pins
    PASS  core_clk insertion fast      1.257 ns (limit 6.0)
    PASS  lane_clk3 insertion fast     0.857 ns (limit 3.5)
    PASS  host_clk insertion fast      0.753 ns (limit 3.5)

That first hand-off's manifest read the working tree as dirty by one file,
the record ``runs/signoff.csv`` that R9 wrote and that was committed after
it. ``make handoff`` was run again on the same build at commit a4b3c65,
whose tree holds that record, and its manifest reads the tree as clean,
both levels as SIGNOFF PASS and every file as the one its run read.
