R12: release runs of 1.1 and the hand-off
=========================================

On R11's build, after its ``make signoff``, at commit a9ff640 (R11's commit
with the documents, benches and proofs that followed it and the record that
R11 wrote; no input of the flow changed, so the build is R11's):

- ``signoff run signoff/quad.toml --release -j 4 --out
  build/signoff/quad.release`` ended **SIGNOFF PASS** in 9.5 minutes: 30
  checks passed, and the record check found every main figure within 2% of
  ``runs/signoff.csv``.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` ended **SIGNOFF PASS** in 62 minutes: 31
  checks passed (DRC 3,719 s), with the partition's report of R11 for the
  levels check.

Every figure of both release reports equals R11's but the benches' wall
time (``rtl_simulation_s``), so the README's targets, which are R11's, are
the release's too. The two release runs went side by side.

``make handoff`` on the same build and commit, with a clean tree, passed in
47 seconds: the skew report kept every budget at both corners, and the
manifest names commit a9ff640 and both levels' sign-off runs of R11.
``make board-edge`` then timed the same layout with 1.5 ns board edges; it
ends in the one setup failure that ``runs/r11-release-1.1-closing.rst``
explains.

Excerpt of the partition's release run::

    PASS  drc          3 of 3 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt of the chip's release run::

    PASS  lvs          27 of 27 items passed, 1843 s
    PASS  mutants      3 of 3 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 3719 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

Excerpt of the hand-off::

    skew report slow: all passed
    skew report fast: all passed
    report: build/handoff/skew_report.txt
    manifest: build/handoff/manifest.txt, commit a9ff640223ead5e956235151da510b1380bb661d, working tree clean
    quad: SIGNOFF PASS (build/signoff/quad/report.json)
    chip: SIGNOFF PASS (build/signoff/chip/report.json)
