# GDS merge

import os
import sys

import klayout.db as db

def stop(message):
    print(f"gds: {message}")
    sys.exit(1)


def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUT"]
top = os.environ["TOP"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()
map_file = os.environ["GDS_MAP"]

# Read the DEF with empty cells for the instances, whose layouts come from
# the kit's GDS files
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Fill the cells from the kit's layouts
for path in gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Every instantiated cell must now have a layout
design = layout.cell(top)
if design is None:
    stop(f"no top cell {top}")
empty = set()
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        empty.add(cell.name)
if empty:
    stop(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Keep the design's tree alone, so that no unused kit cell is written
for index in list(layout.top_cells()):
    if index.cell_index() != design.cell_index():
        layout.prune_cell(index.cell_index(), -1)
layout.write(output)
print(f"gds: wrote {output} with {layout.cells()} cells")
