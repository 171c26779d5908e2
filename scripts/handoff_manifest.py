"""Sign-off inputs and manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

LEVELS = {"quad": "evcat_quad", "chip": "evcat_chip"}
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SIGNOFF = pathlib.Path("build/signoff")
SRAM_LIBERTY = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def signoff_report(level):
    path = SIGNOFF / level / "report.json"
    if not path.is_file():
        return path, None
    with open(path) as handle:
        return path, json.load(handle)


# Sign-off's extraction
# Its parasitics belong to the layout that its run read, which the run
# records by checksum. They are taken only for the level's present final
# DEF, since a netlist and parasitics of two layouts would not match.
def extraction(level):
    path, report = signoff_report(level)
    if report is None:
        fail(f"input: no sign-off report {path}")
    layout = f"build/{level}/final.def"
    if not pathlib.Path(layout).is_file():
        fail(f"input: no final layout {layout}")
    if report.get("inputs", {}).get(layout) != sha256(layout):
        fail(f"input: {layout} is not the layout that the run in {path.parent} read, so its extraction does not fit")
    spefs = {}
    for corner in CORNERS:
        found = sorted((SIGNOFF / level / "parasitics").glob(f"{corner}_*.spef"))
        if not found:
            fail(f"input: no {corner} parasitics in {SIGNOFF / level / 'parasitics'}")
        spefs[corner] = found[0]
    return spefs


def write_views(out):
    for level in LEVELS:
        spefs = extraction(level)
        netlist = pathlib.Path(f"build/{level}/final.v")
        if not netlist.is_file():
            fail(f"input: no final netlist {netlist}")
        folder = pathlib.Path(out) / level
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"set view({level},database) {{build/{level}/6_final.odb}}",
                 f"set view({level},netlist) {{{netlist}}}"]
        lines += [f"set view({level},spef,{corner}) {{{spefs[corner]}}}" for corner in CORNERS]
        lines += [f"set view({level},tree) 1",
                  f"set view({level},origin) {{build/{level}/final.def with the extraction of {SIGNOFF / level}}}"]
        (folder / "source.tcl").write_text("\n".join(lines) + "\n")
        print(f"{level}: build/{level}/final.v, parasitics of {SIGNOFF / level}")


# Manifest
def git_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        return None, "unknown"
    commit = head.stdout.strip()
    status = status.stdout
    changed = [line for line in status.splitlines() if not line.startswith("??")]
    untracked = [line for line in status.splitlines() if line.startswith("??")]
    if not changed and not untracked:
        return commit, "clean"
    return commit, f"dirty ({len(changed)} changed, {len(untracked)} untracked files)"


def signoff_summary(level, report, path):
    checks = report.get("checks", {})
    failed = sorted(name for name, check in checks.items() if check.get("status") == "fail")
    still_open = sorted(name for name, check in checks.items() if check.get("status") == "open")
    verdict = report.get("verdict", "none")
    lines = [f"{level}: {path}, written {utc(path.stat().st_mtime)}, sign-off {report.get('version', '?')}",
             f"  SIGNOFF {verdict}"]
    if verdict == "PASS":
        lines.append("  Signed off.")
    elif verdict == "OPEN":
        lines.append(f"  Not signed off: open on {', '.join(still_open) or 'nothing'}, which signoff/pending lists.")
    else:
        detail = [f"failed {', '.join(failed)}" if failed else "",
                  f"open {', '.join(still_open)}" if still_open else "",
                  f"not run {', '.join(report.get('not_run', []))}" if report.get("not_run") else ""]
        detail = "; ".join(part for part in detail if part) or "no check failed"
        lines.append(f"  NOT SIGNED OFF: this run ended {verdict} ({detail}).")
    return lines


def layout_match(level, report, name, current):
    recorded = report.get("inputs", {}).get(name)
    if recorded is None:
        return f"  {name}: not among the run's inputs"
    if not pathlib.Path(current).is_file():
        return f"  {name}: missing now"
    same = recorded == sha256(current)
    return f"  {name}: {'the one that the run read' if same else 'CHANGED since the run read it'}"


def sram_models(handoff):
    macros = set()
    for level, top in LEVELS.items():
        netlist = handoff / "netlist" / f"{top}.v"
        if netlist.is_file():
            macros.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text(), re.MULTILINE))
    views = {}
    for corner in CORNERS:
        views[corner] = {macro: sorted(SRAM_LIBERTY.glob(f"{macro}_{corner}_*.lib")) for macro in sorted(macros)}
    return sorted(macros), views


def describe():
    files = {"gds/evcat_chip.gds": "chip with seal ring and fill, from build/chip/final.gds"}
    for level, top in LEVELS.items():
        files[f"netlist/{top}.v"] = f"final netlist of {level}, scan stitched, without supply pins (build/{level}/final.v)"
        files[f"netlist/{top}_pg.v"] = f"final netlist of {level}, scan stitched, with supply pins (build/{level}/final_pg.v)"
    for level, top in LEVELS.items():
        for mode in MODES:
            files[f"sdc/{top}_{mode}.sdc"] = (
                f"{mode} mode of {level}: constraints/{level}/{mode}.sdc as read on the final layout with its "
                f"clock trees, port delays from the mean clock arrival written with their reference pins")
    for level, top in LEVELS.items():
        for corner in CORNERS:
            files[f"spef/{top}_{corner}.spef"] = f"{corner} corner of sign-off's extraction of {level} ({SIGNOFF / level}/parasitics)"
    files["lef/evcat_quad.lef"] = "partition abstract (build/quad/views), every layer up to TopMetal1 blocked but the pins"
    files["lef/evcat_chip.lef"] = "chip abstract for the package: outline and bond pads, every layer blocked but the pins"
    for corner in CORNERS:
        files[f"lib/evcat_quad_{corner}.lib"] = (
            f"partition timing view at {corner} (build/quad/views), from the routed partition and the flow's extraction")
    for corner in CORNERS:
        files[f"lib/evcat_chip_{corner}.lib"] = (
            f"chip timing view at {corner} at the bond pads, from the functional constraints without the board "
            f"drivers, sign-off's extraction and the partitions' own views")
    files["skew_report.txt"] = "lane and host-output skew report at the slow and fast corners"

    # Views that the chip's run read, compared by checksum
    signed = {"gds/evcat_chip.gds": "build/chip/final.gds", "lef/evcat_quad.lef": "build/quad/views/evcat_quad.lef"}
    for corner in CORNERS:
        signed[f"lib/evcat_quad_{corner}.lib"] = f"build/quad/views/evcat_quad_{corner}.lib"
    return files, signed


def write_manifest(handoff):
    handoff = pathlib.Path(handoff)
    problems = []
    reports = {}
    for level in LEVELS:
        path, report = signoff_report(level)
        if report is None:
            problems.append(f"no sign-off report {path}")
        reports[level] = (path, report)
    chip_report = reports["chip"][1] or {}

    commit, state = git_state()
    if commit is None:
        commit = "unknown"
        problems.append("no git commit: the folder is not a checkout")
    out = ["EVCAT hand-off", "==============", "",
           f"Built {utc(datetime.datetime.now().timestamp())} from commit {commit}, working tree {state}.",
           "The folder work/ holds logs and intermediate files and is not part of the hand-off.",
           ""]

    out += ["Sign-off", "--------", ""]
    for level, (path, report) in reports.items():
        if report is None:
            out += [f"{level}: NO SIGN-OFF REPORT at {path}. This level is not signed off.", ""]
            continue
        out += signoff_summary(level, report, path)
        out.append(layout_match(level, report, f"build/{level}/final.def", f"build/{level}/final.def"))
        out.append(layout_match(level, report, f"build/{level}/final.gds", f"build/{level}/final.gds"))
        if level == "chip":
            out.append(layout_match(level, report, "build/quad/final.gds", "build/quad/final.gds"))
            out.append(layout_match(level, report, "build/signoff/quad/report.json", "build/signoff/quad/report.json"))
        out.append("")
    out += ["The reports record no commit. The time given is that of each report file.", ""]

    out += ["Skew report", "-----------", ""]
    skew = handoff / "skew_report.txt"
    if skew.is_file():
        lines = skew.read_text().splitlines()
        verdicts = [line for line in lines if re.match(r"^skew report \w+: ", line)]
        failed = [line for line in lines if line.startswith("FAIL  ")]
        out += verdicts + failed if len(verdicts) == 2 else ["The report does not hold a verdict for both corners."]
        if len(verdicts) != 2:
            problems.append("no skew report verdict at both corners")
    else:
        out.append("MISSING: no skew report was written.")
        problems.append("no skew report")
    out.append("")

    out += ["Timing views and SRAM models", "----------------------------", ""]
    macros, sram_views = sram_models(handoff)
    estimates = set()
    for corner in CORNERS:
        missing = [macro for macro, found in sram_views[corner].items() if not found]
        names = sorted({path.stem.split("_bist_")[-1] for found in sram_views[corner].values() for path in found})
        if missing:
            estimates.add(corner)
            out.append(f"{corner}: ESTIMATE, the kit has no {corner} Liberty of {', '.join(missing)}.")
        else:
            out.append(f"{corner}: the kit's SRAM Liberty of this corner ({', '.join(names)}) for every SRAM.")
    out += ["",
            "SRAMs:"] + [f"  {macro}" for macro in macros] + [
            "A view at a corner above is marked as an estimate where it rests on a typical or abstract",
            "SRAM model alone. Note that the kit's fast SRAM views are characterized at -55 C, while the",
            "cells and pads are at -40 C.",
            "",
            "The chip's timing view is what the package and board teams read: one cell, evcat_chip, with arcs",
            "from its bond pads, written one corner a session from the functional constraints. Their board",
            "drivers are left out, so every arc starts at the pad pin. tx_clk is timed as data, with a",
            "clock-to-output arc from core_clk like tx_data and tx_frame, since a view carries no arc into a",
            "forwarded clock; the skew report gives the pins against tx_clk. The writer leaves out exceptions",
            "that name -through or -to points, so the view may be tighter than the constraints, and scan shift",
            "has no view. The partitions' own views are written the same way from the routed partition.",
            ""]

    out += ["Files", "-----", ""]
    files, signed = describe()
    for name, text in files.items():
        path = handoff / name
        if not path.is_file():
            out += [name, "  MISSING", ""]
            problems.append(f"missing {name}")
            continue
        checksum = sha256(path)
        out += [name, f"  {path.stat().st_size} bytes, sha256 {checksum}", f"  {text}"]
        if name in signed:
            recorded = chip_report.get("inputs", {}).get(signed[name])
            if recorded is None:
                out.append("  not among the chip run's inputs")
            elif recorded == checksum:
                out.append("  the file that the chip's sign-off run read")
            else:
                out.append("  CHANGED since the chip's sign-off run read it")
        corner = next((corner for corner in CORNERS if name.endswith(f"_{corner}.lib")), None)
        if corner in estimates or (name == "skew_report.txt" and estimates & {"slow", "fast"}):
            out.append("  ESTIMATE: rests on a typical or abstract SRAM model")
        out.append("")

    (handoff / "manifest.txt").write_text("\n".join(out))
    print(f"manifest: {handoff / 'manifest.txt'}, commit {commit}, working tree {state}")
    for level, (path, report) in reports.items():
        print(f"{level}: SIGNOFF {report['verdict']} ({path})" if report else f"{level}: no sign-off report ({path})")
    for problem in problems:
        print(f"FAIL  hand-off: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="flat views of both levels on sign-off's extraction")
    views.add_argument("out")
    manifest = commands.add_parser("manifest", help="manifest of a hand-off folder")
    manifest.add_argument("handoff")
    arguments = parser.parse_args()
    if arguments.command == "views":
        write_views(arguments.out)
        return 0
    return write_manifest(arguments.handoff)


if __name__ == "__main__":
    sys.exit(main())
