# GDS of a routed level: the DEF's wiring with the layouts of its cells and blocks merged in.
# Run as klayout -zz -r gds.py -rd tech=LYT -rd lefs="..." -rd source_def=DEF -rd gds="..." -rd out=GDS.
import os
import sys

import pya


def words(value):
    return [item for item in value.split() if item]


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEFs and the layer map are named with their full paths, or they would be looked for beside the DEF
lefdef.lef_files = [os.path.abspath(path) for path in words(lefs)]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(source_def, options)
top = layout.top_cell()

# Libraries are read into the layout itself, so that each placed cell takes its drawn layout and cells that
# two libraries share (the SRAMs' bit cells) stay one cell
wanted = {layout.cell(index).name: index for index in top.each_child_cell()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in words(gds):
    layout.read(path, merge)
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# The DEF's own vias are drawn already, and every other cell must have come from a library
missing = sorted(name for name, index in wanted.items() if layout.cell(index).is_ghost_cell())
if missing:
    print("No layout for: " + " ".join(missing))
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(out, writer)
print("Wrote %s with %d cells." % (out, layout.cells()))
