# GDS of a level: its DEF with the cells' own layouts
#   klayout -zz -r layout/common/stream.py -rd design=DEF -rd out=GDS -rd top=CELL -rd lefs="..." -rd gds="..."
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Paths in the technology file count from the DEF's folder, so every file
# is named here in full. Without the LEFs of the vias' layers the signal
# vias would be dropped with only a warning.
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(design), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: the DEF has no cell {top}")

# Cells from the LEF views are emptied and take their layouts from the
# GDS files. Vias that the DEF defines stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Only what hangs below the level's own cell is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The SRAMs hold a few empty helper cells by design
allowed_empty = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top and not cell.name.startswith(allowed_empty)]
if empty:
    sys.exit("stream: no layout for " + " ".join(sorted(empty)))

result.write(out)
print(f"stream: wrote {out} with {result.cells()} cells")
