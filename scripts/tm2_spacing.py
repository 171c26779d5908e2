"""TopMetal2 spacing between wide lines on a long parallel run (TM2.bR)."""

import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 30.0
TOPMETAL2 = (134, 0)


def from_gds(path, name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        raise ValueError(f"no cell {name} in {path}")
    index = layout.find_layer(*TOPMETAL2)
    region = db.Region()
    if index is not None:
        # Inserting copies the shapes, so they outlive the layout.
        region.insert(top.begin_shapes_rec(index))
    return region, layout.dbu


def from_boxes(path):
    dbu = 0.001
    region = db.Region()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            left, bottom, right, top = (round(float(value) / dbu) for value in fields[:4])
            region.insert(db.Box(left, bottom, right, top))
    return region, dbu


def main():
    path = sys.argv[1]
    name = sys.argv[2] if len(sys.argv) > 2 else "evcat_chip"
    region, dbu = from_gds(path, name) if path.endswith(".gds") else from_boxes(path)
    um = lambda value: round(value / dbu)
    if region.is_empty():
        print(f"FAIL  TopMetal2 spacing      no TopMetal2 shapes in {path}")
        return 1

    # Wide parts survive shrinking by half the width limit, so a line of
    # exactly 5 um counts as narrow.
    lines = region.merged()
    wide = lines.sized(-um(WIDE_UM / 2)).sized(um(WIDE_UM / 2)) & lines
    wide_count = wide.count()
    near_wide = wide.sized(um(0.01))

    pairs = lines.space_check(
        um(SEARCH_UM),
        metrics=db.Region.Projection,
        min_projection=um(RUN_UM),
    )

    closest = None
    violations = []
    for pair in pairs.each():
        on_wide = any(
            not db.Edges([edge]).interacting(near_wide).is_empty()
            for edge in (pair.first, pair.second)
        )
        if not on_wide:
            continue
        distance = pair.distance() * dbu
        if closest is None or distance < closest[0]:
            closest = (distance, pair)
        if distance < SPACE_UM - dbu / 2:
            violations.append((distance, pair))

    for distance, pair in sorted(violations, key=lambda item: item[0])[:20]:
        box = pair.bbox()
        print(f"      {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    if closest is None:
        figure = f"no two lines within {SEARCH_UM:.0f} um over {RUN_UM:.0f} um of run"
    else:
        figure = f"closest {closest[0]:.3f} um"
    word = "FAIL" if violations else "PASS"
    print(f"{word}  TopMetal2 spacing      {figure} (limit {SPACE_UM:.1f}), "
          f"{len(violations)} places under, {wide_count} lines wider than {WIDE_UM:.0f} um, {path}")
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  TopMetal2 spacing      {error}")
        sys.exit(1)
