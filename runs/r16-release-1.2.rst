R16: release runs of 1.2 and the hand-off
=========================================

On R15's build in the same checkout, with the record that R15 wrote:

- ``signoff run signoff/quad.toml --release -j 4 --out
  build/signoff/quad.release`` at commit 09072db ended **SIGNOFF PASS** in
  about 11 minutes: 30 checks passed, and the record check found all 36
  figures within their bounds of ``runs/signoff.csv``. It ran beside the
  chip's sign-off run of R15.
- ``signoff run signoff/chip.toml --release -j 8 --out
  build/signoff/chip.release`` at commit 52fa87f ended **SIGNOFF PASS** in
  61 minutes: 31 checks passed (DRC 3,618 s), the record check found all 16
  figures within their bounds, and the levels check read R15's partition
  report.

Excerpt of the partition's release run::

    PASS  lvs          11 of 11 items passed, 360 s
    PASS  drc          3 of 3 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt of the chip's release run::

    PASS  lvs          27 of 27 items passed, 2169 s
    PASS  mutants      3 of 3 items passed, 2783 s
    PASS  drc          3 of 3 items passed, 3618 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` at c34c84c with a clean tree passed: the skew report
kept every budget at both corners, and the manifest names that commit and
both levels' sign-off runs of R15::

    skew report slow: all passed
    skew report fast: all passed
    report: build/handoff/skew_report.txt
    manifest: build/handoff/manifest.txt, commit c34c84cd4b05b272484a0c6358ae9c35e032bddb, working tree clean
    quad: SIGNOFF PASS (build/signoff/quad/report.json)
    chip: SIGNOFF PASS (build/signoff/chip/report.json)
