# GDS merge

import os
import sys

import pya

def_path = os.path.abspath(def_file)
lef_paths = [os.path.abspath(path) for path in lefs.split()]
cell_paths = [os.path.abspath(path) for path in cells.split()]

# Read the routed design through the technology's layer map, with every LEF named by its full path,
# because the technology file would look for the LEFs beside the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"read {def_path}: top cell {top.name}, {layout.cells()} cells")

# note the cells that the design places
placed = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if not name.startswith("VIA_"):
        placed.add(name)

# Replace each placed cell's LEF view with its layout.
drawn = set()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_paths:
    views = pya.Layout()
    views.read(path)
    drawn.update(cell.name for cell in views.each_cell())
    layout.read(path, merge)
    print(f"merged {path}")

missing = sorted(placed - drawn)
if missing:
    print(f"error: {len(missing)} placed cells have no layout: {' '.join(missing[:20])}")
    sys.exit(1)

# drop the cells of the views that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds)
print(f"wrote {gds}: {len(placed)} kinds of cell placed, {layout.cells()} cells in all")
