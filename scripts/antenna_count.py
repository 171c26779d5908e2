#!/usr/bin/env python3
"""Counts the markers of an antenna report database and fails on any."""

import argparse
import sys

import klayout.rdb as rdb

# Rules that the deck must report, markers or not, so that a deck that
# stopped early or skipped a layer cannot pass.
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in LAYERS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--label", default="antenna")
    parser.add_argument("--expect-markers", action="store_true",
                        help="pass only if some rule has markers (self-test)")
    args = parser.parse_args()

    database = rdb.ReportDatabase("antenna")
    try:
        database.load(args.report)
    except RuntimeError as error:
        print(f"FAIL  {args.label}: cannot read {args.report}: {error}")
        return 1

    counts = {category.name(): category.num_items() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        print(f"FAIL  {args.label}: rules missing from the report: {' '.join(missing)}")
        return 1

    markers = {rule: count for rule, count in counts.items() if count}
    for rule, count in sorted(markers.items()):
        print(f"      {args.label}: {rule} {count}")
    total = sum(markers.values())
    if args.expect_markers:
        ok = total > 0
    else:
        ok = total == 0
    print(f"{'PASS' if ok else 'FAIL'}  {args.label}: {total} markers in {len(counts)} rules")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
