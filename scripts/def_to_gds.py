import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")

technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(cells, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(cells, "lef", "sky130_fd_sc_hd.lef"),
] + [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
lefdef.read_lef_with_def = False

# Cells and macros are read as empty cells from the DEF, and their layouts
# are then read into them from the GDS files.
lefdef.macro_resolution_mode = 2
design = db.Layout()
design.read(os.environ["GDS_DEF"], options)
top = design.top_cell()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in [os.path.join(cells, "gds", "sky130_fd_sc_hd.gds")] + os.environ["GDS_CELLS"].split():
    design.read(path, merge)

# drop the libraries' unused cells
for cell in list(design.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [cell.name for cell in design.each_cell() if cell.is_ghost_cell() or cell.is_empty()]
if missing:
    print("cells without a layout:", " ".join(sorted(missing)[:20]))
    sys.exit(1)

# The block's pins are drawn on the pin purpose only. A copy on the drawing
# purpose lets the wires of the level above end on them.
for metal in (68, 69, 70, 71, 72):
    pins = design.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = design.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

design.write(os.environ["GDS_OUT"])
print("wrote", os.environ["GDS_OUT"], "top", top.name, "cells", design.cells())
