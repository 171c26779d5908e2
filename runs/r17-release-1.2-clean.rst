R17: clean closing run of release 1.2
=====================================

``make signoff SIGNOFF_FLAGS='-j 8 --record'`` ran from a clean clone of
commit bc08ac7 with an empty ``build/``, without a stop, from 02:10 to
03:44 (94 minutes) on this machine. It rebuilt both levels to GDS (9
minutes), ran the sign-off command at the partition (15 minutes) and at
the chip (61 minutes), and then every own check with its self-test
(8 minutes, the formal proofs among them). It ended with exit 0:

- Partition: **SIGNOFF PASS** (29 checks).
- Chip: **SIGNOFF PASS** (30 checks; the record check is not run with
  ``--record``).
- Every own check and self-test passed, the fast sender's case
  (``make board-edge``), the lane window and the power by unit among them.
  The ``FAIL`` lines of the log all come from self-tests, each of which
  expected them.

This closes the open point of R15, whose chip run and own checks had been
repeated on the closing checkout after a fix. The flow is deterministic at
its pinned thread count: the record that this run wrote equals R15's
``runs/signoff.csv`` byte for byte, and every figure below equals R15's.
Bc08ac7's flow inputs are those of ecffdc4 (R15's chip), and its commits
since then changed documents, records and a self-test.

=============================  ==================  ================================
Figure (slow sender)           Partition           Chip
=============================  ==================  ================================
Sign-off verdict               PASS (29)           PASS (30)
Setup, func, slow              +0.221 ns           +0.423 ns
Hold, worst                    +0.138 ns           +0.075 ns (shift, fast)
Mutants, all / control         90% / 100%          100% / 100%
Flat timing (own check)        \-                  setup +0.165 ns, hold +0.055 ns
Lane window, slow sender       \-                  1.520 to 8.450 ns (slow), 2.405 to 7.585 ns (fast)
Lane window, fast sender       \-                  2.218 to 7.752 ns (slow), 2.681 to 7.310 ns (fast)
IR sum VDD / VSS               \-                  1.04% / 1.11%
Power, workload, typical       61.9 mW             295.9 mW
=============================  ==================  ================================

The partition's survivors were 18, 25 and 29 (27 of 30); mutant 13 was
proved equivalent in this run. Excerpt of the log::

    PASS  drc          3 of 3 items passed, 935 s
    SIGNOFF PASS quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      3 of 3 items passed, 3192 s
    PASS  drc          3 of 3 items passed, 3652 s
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  setup func slow    WNS 0.165 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  hold shift fast    WNS 0.055 ns, TNS 0.000 ns, 0 failing endpoints
    PASS  VDD          quad 0.08% + chip 0.96%, sum 1.04% (limit 3.0%)
    PASS  VSS          quad 0.07% + chip 1.04%, sum 1.11% (limit 3.0%)

``scripts/scan_chains.py`` on this run's final netlists gives the chain
table of the integration notes unchanged: ten chains of 306 or 307 flops
in each partition (3,062 flops) and 554 to 556 in the top (5,546 flops), 17,794 flops in all, with 14 lockup
latches at each level.

Own checks added after the run
------------------------------

Two own checks joined ``make signoff`` after bc08ac7. Both ran on this
run's build, from a worktree of commit 046653c whose ``build/`` is this
run's; neither reads a file that changed since bc08ac7 but its own.

- ``make lockup-sce`` and its self-test: all passed in 0.8 s. The five SCD
  pins behind the top's lockup latches are on four ``sg13g2_sdfrbpq_1``
  and one ``sg13g2_sdfrbpq_2``, each reached from the ``scan_en`` pad
  through 19 to 26 buffers and inverters (8 or 10 inverters). The
  self-test's ten bad inputs each failed on the item they break.
- ``make antenna-strict`` and its self-test: no marker in any of the 31
  rules at either level (partition 8 minutes, chip 24 minutes, on one core
  each). At a tenth of the metal limit the same deck found 32,175 markers
  on the partition, so it sees the gates and nets.

Release runs and hand-off
-------------------------

On the same build and checkout (commit bc08ac7, clean tree), with the
record that this run wrote, the release runs went side by side:

- ``signoff run signoff/quad.toml --release -j 4 --out
  build/signoff/quad.release`` ended **SIGNOFF PASS** in 9 minutes: 30
  checks passed, and the record check found all 36 figures within their
  bounds. Survivors 18, 25 and 29 again.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` ended **SIGNOFF PASS** in 59 minutes: 31
  checks passed, the record check found all 16 figures within their
  bounds, and the levels check read this run's partition report.

Excerpt of the chip's release run::

    PASS  lvs          27 of 27 items passed, 2039 s
    PASS  mutants      3 of 3 items passed, 2581 s
    PASS  drc          3 of 3 items passed, 3530 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then passed in 28 s, its skew report within every budget
at both corners, with the figures of the own checks above::

    skew report slow: all passed
    skew report fast: all passed
    manifest: build/handoff/manifest.txt, commit bc08ac7b1f88bc2fd9b8cfd74a47471b11fd214f, working tree clean
    quad: SIGNOFF PASS (build/signoff/quad/report.json)
    chip: SIGNOFF PASS (build/signoff/chip/report.json)

Not done in this run: the fast sender's skew report comes from ``make
board-edge`` among the own checks, not from ``make handoff``, which times
the sign-off case alone.
