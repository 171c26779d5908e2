# Density fill of a level's GDS, in its top cell
#   klayout -zz -r layout/common/fill.py -rd input=GDS -rd output=GDS -rd margin=UM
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

layout.write(output)
print(f"fill: wrote {output} in {time.time() - started:.0f} s")
