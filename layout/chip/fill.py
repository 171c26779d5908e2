# Density fill of the chip's GDS, after the seal ring
#   klayout -zz -r layout/chip/fill.py -rd input=GDS -rd output=GDS [-rd jobs=4]
import os
import shutil
import subprocess
import sys
import tempfile
import time

import pya

MICRON = 1000
GRID = 5
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# Every fill shape stays this far inside the seal ring's inner edge, which
# also follows its chamfered corners.
SEAL_MARGIN = 5.0

# Metals are filled in square tiles. A shape stays half a spacing inside its
# tile, so that shapes of neighbouring tiles keep the full spacing.
TILE = 100.0

# Metals: layer, direction of the strips' long side, keep-out from the
# layer's own shapes and pins, keep-out from TRANS, spacing between fill
# shapes, spacing in open areas, and the shapes in the order they are tried.
# The kit allows fill shapes of 1 to 5 um a side at 0.42 um from metal and
# from each other on Metal1 to Metal5, and of 5 to 10 um at 3 um on
# TopMetal1 and TopMetal2. Where the first shape fits, the area is open, and
# its squares keep the wider spacing, so that open areas along the pad ring
# stay near half full and their windows well under the kit's maximum.
STRIPS = [(5.0, 5.0), (2.0, 5.0), (1.4, 5.0), (1.0, 5.0), (5.0, 2.0), (5.0, 1.0),
          (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
PLATES = [(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)]
METALS = [
    ("Metal1", 8, "x", 0.43, 1.01, 0.45, 2.0, STRIPS),
    ("Metal2", 10, "y", 0.43, 1.01, 0.45, 2.0, STRIPS),
    ("Metal3", 30, "x", 0.43, 1.01, 0.45, 3.0, STRIPS),
    ("Metal4", 50, "y", 0.43, 1.01, 0.45, 3.0, STRIPS),
    ("Metal5", 67, "x", 0.43, 1.01, 0.45, 3.0, STRIPS),
    ("TopMetal1", 126, "y", 3.01, 4.91, 3.01, 4.0, PLATES),
    ("TopMetal2", 134, "x", 3.01, 4.91, 3.01, 4.0, PLATES),
]

# Activ and GatPoly, between the cells
# A square of GatPoly covers each square of Activ with 0.25 um to spare on
# every side, beyond the kit's end cap of 0.18 um over Activ fill. Both keep
# 1.5 um from every cell outline, beyond the 1.1 um that the kit asks from
# wells and drawn device layers, which all lie inside the cells.
ACTIV = 1
GATPOLY = 5
CELL_MARGIN = 1.5
ENCLOSURE = 0.25
DEVICE_PATTERNS = [(3.6, 5.0), (1.6, 3.0)]


def um(value):
    return int(round(value * MICRON))


def seal_opening(layout, top):
    # inside of the innermost ring of the EdgeSeal shape
    opening = pya.Region()
    index = layout.find_layer(39, 0)
    if index is not None:
        for polygon in pya.Region(top.begin_shapes_rec(index)).merged().each():
            for hole in range(polygon.holes()):
                opening.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
    if opening.is_empty():
        opening.insert(top.bbox())
    return opening.sized(-um(SEAL_MARGIN)).snapped(GRID, GRID)


def layer_indexes(layout, specs):
    found = []
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found.append(index)
    return found


def shapes(top, indexes, box):
    region = pya.Region()
    for index in indexes:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def snap_to_grid(container):
    # The pattern's origin follows the free polygon's edges, which are off the
    # 5 nm grid where a shape has slanted edges (pad corners, the seal ring).
    # Shifting such a shape by 2 nm at most keeps every spacing, because all
    # keep-outs here are at least 10 nm above the kit's.
    arrays = []
    for instance in container.each_inst():
        array = instance.cell_inst
        displacement = array.trans.disp
        if displacement.x % GRID or displacement.y % GRID:
            x = GRID * round(displacement.x / GRID)
            y = GRID * round(displacement.y / GRID)
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(), x, y)
        arrays.append(array)
    container.clear_insts()
    for array in arrays:
        container.insert(array)


def keep_apart(source, target, spacing):
    # The pattern is aligned to each part of a free polygon on its own, so
    # shapes of two neighbouring parts can come closer than the spacing. Of
    # such a pair the smaller shape is dropped, and the rest moves to target.
    elements = []
    for instance in source.each_inst():
        array = instance.cell_inst
        box = instance.cell.bbox()
        for trans in array.each_trans():
            elements.append((box.transformed(trans), len(elements), array, trans))
    elements.sort(key=lambda element: -element[0].area())
    bucket = 8 * MICRON
    kept = {}
    accepted = set()
    for box, number, array, trans in elements:
        halo = box.enlarged(spacing - 1, spacing - 1)
        keys = [(i, j) for i in range(halo.left // bucket, halo.right // bucket + 1)
                for j in range(halo.bottom // bucket, halo.top // bucket + 1)]
        if any(other.overlaps(halo) for key in keys for other in kept.get(key, [])):
            continue
        accepted.add(number)
        for key in keys:
            kept.setdefault(key, []).append(box)
    by_array = {}
    for box, number, array, trans in elements:
        by_array.setdefault(id(array), (array, []))[1].append((number, trans))
    for array, members in by_array.values():
        if all(number in accepted for number, trans in members):
            target.insert(array)
        else:
            for number, trans in members:
                if number in accepted:
                    target.insert(pya.CellInstArray(array.cell_index, trans))
    source.clear_insts()


def fill_passes(target, room, patterns, spacing):
    # Each pass tries one shape on the polygons large enough for it, with the
    # pattern aligned to each polygon, and once more on what is left. The free
    # polygons keep at least twice the keep-out from each other, so a shape
    # needs its spacing only to the shapes in its own polygon.
    room.merged_semantics = False
    for cell, width, height, gap in patterns:
        for attempt in range(2):
            fits = room.with_bbox_width(width, None, False).with_bbox_height(height, None, False)
            if fits.is_empty():
                break
            rest = room.with_bbox_width(width, None, True) + room.with_bbox_width(width, None, False).with_bbox_height(height, None, True)
            left = pya.Region()
            untouched = pya.Region()
            margin = max(spacing, gap // 2)
            target.fill_region(fits, cell.cell_index(), pya.Box(0, 0, width, height),
                               pya.Vector(width + gap, 0), pya.Vector(0, height + gap), None,
                               left, pya.Vector(margin, margin), untouched)
            room = left + untouched + rest
            room.merged_semantics = False
            if left.is_empty():
                break


def metal_fill(layout, top, metal, columns, suffix):
    name, layer, direction, keepout, trans_keepout, spacing, open_spacing, sizes = metal
    container = layout.create_cell(f"chip_fill_{name.lower()}{suffix}")
    scratch = layout.create_cell(f"chip_scratch_{name.lower()}")
    patterns = []
    for width, height in sizes:
        if direction == "x":
            width, height = height, width
        cell = layout.create_cell(f"chip_fill_{name.lower()}_{um(width)}x{um(height)}")
        cell.shapes(layout.layer(layer, FILLER)).insert(pya.Box(0, 0, um(width), um(height)))
        patterns.append((cell, um(width), um(height), um(open_spacing if not patterns else spacing)))
    keepout = um(keepout)
    spacing = um(spacing)
    blocking = layer_indexes(layout, [(layer, 0), (layer, 2), (layer, 29), (layer, SLIT)])
    excluded = layer_indexes(layout, [(layer, NOFILL), NO_METAL_FILLER])
    transistors = layer_indexes(layout, [TRANS])
    opening = seal_opening(layout, top)
    die = top.bbox()
    tile = um(TILE)
    for x in columns:
        for y in range(die.bottom, die.top, tile):
            box = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            room = opening & pya.Region(box.enlarged(-spacing // 2, -spacing // 2))
            if room.is_empty():
                continue
            search = box.enlarged(um(trans_keepout) + MICRON, um(trans_keepout) + MICRON)
            room -= shapes(top, blocking, search).sized(keepout)
            room -= shapes(top, excluded, search).sized(spacing)
            room -= shapes(top, transistors, search).sized(um(trans_keepout))
            fill_passes(scratch, room.snapped(GRID, GRID), patterns, spacing)
            keep_apart(scratch, container, spacing)
    layout.delete_cell(scratch.cell_index())
    snap_to_grid(container)
    return container


def device_fill(layout, top, suffix):
    container = layout.create_cell(f"chip_fill_activ_gatpoly{suffix}")
    scratch = layout.create_cell("chip_scratch_activ_gatpoly")
    outlines = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        # vias, the seal ring and fill hold no device layers
        if name.upper().startswith("VIA") or name.startswith(("sealring", "chip_fill")):
            continue
        outlines.insert(instance.bbox())
    room = seal_opening(layout, top) - outlines.sized(um(CELL_MARGIN))
    # device layers drawn in the top cell itself, and no-fill marks
    local = pya.Region()
    for spec in [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21), TRANS]:
        index = layout.find_layer(*spec)
        if index is not None:
            local.insert(top.shapes(index))
    room -= local.sized(um(CELL_MARGIN))
    room -= shapes(top, layer_indexes(layout, [(ACTIV, NOFILL), (GATPOLY, NOFILL)]), top.bbox())
    room = room.snapped(GRID, GRID)
    for activ, pitch in DEVICE_PATTERNS:
        poly = activ + 2 * ENCLOSURE
        cell = layout.create_cell(f"chip_fill_activ_gatpoly_{um(activ)}")
        cell.shapes(layout.layer(ACTIV, FILLER)).insert(pya.Box(um(ENCLOSURE), um(ENCLOSURE), um(ENCLOSURE + activ), um(ENCLOSURE + activ)))
        cell.shapes(layout.layer(GATPOLY, FILLER)).insert(pya.Box(0, 0, um(poly), um(poly)))
        left = pya.Region()
        scratch.fill_region(room, cell.cell_index(), pya.Box(0, 0, um(poly), um(poly)),
                              pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)), None,
                              left, pya.Vector(um(pitch - poly), um(pitch - poly)), None)
        room = left
    keep_apart(scratch, container, um(min(pitch - activ - 2 * ENCLOSURE for activ, pitch in DEVICE_PATTERNS)))
    layout.delete_cell(scratch.cell_index())
    snap_to_grid(container)
    return container


started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
die = top.bbox()

try:
    part = int(part)
    parts = int(parts)
except NameError:
    part = None

# Worker: every metal in one share of the tile columns, and the device
# layers in the first share
if part is not None:
    containers = []
    columns = range(die.left + part * um(TILE), die.right, parts * um(TILE))
    for metal in METALS:
        containers.append(metal_fill(layout, top, metal, columns, f"_{part}"))
    if part == 0:
        containers.append(device_fill(layout, top, f"_{part}"))
    options = pya.SaveLayoutOptions()
    for container in containers:
        options.add_cell(container.cell_index())
    layout.write(output, options)
    print(f"fill: share {part} of {parts} in {time.time() - started:.0f} s")
    sys.exit(0)

# Workers side by side, each in its own process
try:
    parts = int(jobs)
except NameError:
    parts = 4
folder = tempfile.mkdtemp(prefix="fill.", dir=os.path.dirname(os.path.abspath(output)))
shares = [os.path.join(folder, f"share{part}.oas") for part in range(parts)]
workers = [subprocess.Popen(["klayout", "-zz", "-r", __file__, "-rd", f"input={input}", "-rd", f"output={share}",
                             "-rd", f"part={part}", "-rd", f"parts={parts}"])
           for part, share in enumerate(shares)]
if any(worker.wait() != 0 for worker in workers) or not all(os.path.exists(share) for share in shares):
    print("fill: a fill worker failed")
    sys.exit(1)

# Gather the shares into one fill cell per layer
# A pattern cell that an earlier share brought is kept, so its shape is not
# doubled.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
containers = {}
for share in shares:
    before = set(cell.cell_index() for cell in layout.each_cell())
    layout.read(share, options)
    for cell in list(layout.each_cell()):
        if cell.cell_index() in before or cell.parent_cells() != 0:
            continue
        name = cell.name.rsplit("_", 1)[0]
        if name not in containers:
            containers[name] = layout.create_cell(name)
            top.insert(pya.CellInstArray(containers[name].cell_index(), pya.Trans()))
        for instance in cell.each_inst():
            containers[name].insert(instance.cell_inst)
        layout.delete_cell(cell.cell_index())
shutil.rmtree(folder)

# Fill of each layer, as a share of the die
areas = {}
pattern_areas = {}
for name, container in sorted(containers.items()):
    for instance in container.each_inst():
        if instance.cell_index not in pattern_areas:
            pattern_areas[instance.cell_index] = [(index, sum(shape.area() for shape in instance.cell.shapes(index).each()))
                                                  for index in layout.layer_indexes() if not instance.cell.shapes(index).is_empty()]
        for index, area in pattern_areas[instance.cell_index]:
            areas[index] = areas.get(index, 0) + instance.size() * area
for index, area in sorted(areas.items(), key=lambda item: layout.get_info(item[0]).layer):
    info = layout.get_info(index)
    print(f"fill: {info.layer}/{info.datatype} {100 * area / die.area():.2f}% of the die")
layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
