# Density fill of a level's GDS, in its top cell
#   klayout -zz -r layout/common/fill.py -rd input=GDS -rd output=GDS -rd margin=UM [-rd metals=1]
# Activ and GatPoly always; with metals, Metal2 to Metal5 too.
import time

import pya

MICRON = 1000

# Kit layers, with the filler datatype
ACTIV = 1
GATPOLY = 5
FILLER = 22

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
die = top.bbox()
inner = pya.Region(die.enlarged(-int(float(margin) * MICRON), -int(float(margin) * MICRON)))
started = time.time()

# Cells. Device layers may go nowhere over a cell.
cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    # Vias and fill patterns are cells of the GDS but hold no devices
    if name.upper().startswith(("VIA", "FILL_")) or "FILL_CELL" in name or name.startswith("sealring"):
        continue
    cells.insert(instance.bbox())
cells.merge()

# Activ and GatPoly
# Each 6 um cell of the pattern holds a 2.6 um square of Activ and an L of
# GatPoly around it, 0.4 um apart, so that the two never overlap. GatPoly
# gets the larger share, because the kit's cells leave it the sparser.
# Both keep 1.5 um from every cell outline, beyond the 1.1 um that the
# kit's rules ask from wells and drawn layers inside the cells.
open_area = inner - cells.sized(int(1.5 * MICRON))
unit = layout.create_cell("FILL_ACTIV_GATPOLY")
unit.shapes(layout.layer(ACTIV, FILLER)).insert(pya.Box(0, 0, 2600, 2600))
poly = unit.shapes(layout.layer(GATPOLY, FILLER))
poly.insert(pya.Box(3000, 0, 5200, 5200))
poly.insert(pya.Box(0, 3000, 2200, 5200))
top.fill_region(open_area, unit.cell_index(), pya.Box(0, 0, 6000, 6000), None)
placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == unit.cell_index())
print(f"fill: {open_area.area() / 1e12:.3f} mm2 open, {placed} pattern cells of 36 um2")

# Metal2 to Metal5, after the kit's metal fill
# The kit's metal fill left the chip's Metal2 at 31% against the global
# floor of 35%, and 57 windows of 800 um on Metal2 to Metal5 under 25%: its
# squares keep 2 um apart, and the routed logic leaves few gaps for them.
# Its Metal1 passes. Not used in the flow: in sign-off's DRC (run R5) the
# pieces between wires broke the filler width (1 um) and spacing (0.42 um)
# rules of Metal2 to Metal5. Here, 0.8 um clear of its squares, 3 um squares at a 4.2 um pitch fill the open areas, then the gaps
# that remain, 0.8 um clear of the squares, take pieces of the free area
# itself. Every shape keeps 0.5 um from drawn metal and pins of its layer
# (the kit asks 0.42), is at least 1 um and at most 5 um wide (the kit
# allows 5), and stays off the layer's no-fill shapes.
METALS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
NOFILL = 23
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def small_layer(layer):
    return layout.layer(layer, FILLER)


def fill_cell(name, layer, size):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILLER)).insert(pya.Box(0, 0, size, size))
    return cell


try:
    metals
except NameError:
    metals = None

if metals:
    blocked_all = flat(*TRANS).sized(1000) + flat(*NO_METAL_FILLER)
    for name, layer in METALS:
        step = time.time()
        drawn = flat(layer, 0) + flat(layer, 2)
        earlier = flat(layer, FILLER)
        free = inner - drawn.sized(500) - earlier.sized(800) - flat(layer, NOFILL) - blocked_all
        big = fill_cell(f"FILL_{name.upper()}_3UM", layer, 3000)
        left = pya.Region()
        top.fill_region(free, big.cell_index(), pya.Box(0, 0, 3000, 3000), pya.Vector(4200, 0),
                        pya.Vector(0, 4200), pya.Point(0, 0), left, pya.Vector(800, 800), None)
        # The gaps that remain, between routed wires, take the free area
        # itself, cut into pieces of at most 4.4 um by 0.6 um lanes every
        # 5 um, with every part narrower than 1 um taken out.
        lanes = pya.Region()
        bounds = left.bbox()
        x = bounds.left - bounds.left % 5000
        while x < bounds.right:
            lanes.insert(pya.Box(x, bounds.bottom, x + 600, bounds.top))
            x += 5000
        y = bounds.bottom - bounds.bottom % 5000
        while y < bounds.top:
            lanes.insert(pya.Box(bounds.left, y, bounds.right, y + 600))
            y += 5000
        pieces = (left - lanes).sized(-500).sized(500) & (left - lanes)
        top.shapes(small_layer(layer)).insert(pieces)
        squares = sum(instance.size() for instance in top.each_inst() if instance.cell_index == big.cell_index())
        area = 9.0 * squares + pieces.area() / 1e6 + earlier.area() / 1e6
        drawn_area = drawn.area() / 1e6
        total = die.area() / 1e6
        print(f"fill: {name} drawn {100 * drawn_area / total:.2f}%, fill {100 * area / total:.2f}%, "
              f"{squares} squares of 3 um and {pieces.count()} pieces between wires in {time.time() - step:.0f} s")

layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
