#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the kit's layer map (pins on datatype 2, labels on 25)")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells", action="append", required=True, help="GDS of the cells and macros")
args = parser.parse_args()

# DEF
# LEF paths are absolute, so the vias that the DEF names are found wherever
# the DEF lies.
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.read_lef_with_def = False
config.map_file = args.map
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds.py: {args.def_file} has no cell {args.top}")

# CELLS
# The cells drawn from LEF are emptied and filled again from the kit's GDS.
# The routed partition's GDS holds its own copies of the kit's cells, so a
# cell read again replaces the earlier one instead of adding to it.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cells_options = db.LoadLayoutOptions()
cells_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.cells:
    layout.read(gds, cells_options)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(layout.cell(args.top))

# CHECKS
# Every cell that the top places must have a layout. The SRAMs' GDS holds a
# few empty cells of their own deeper down, which are left alone.
errors = []
placed = merged.top_cell()
for index in placed.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        errors.append(f"cell {cell.name} has no layout")
for layer, datatype, name in ((19, 0, "Via1"), (10, 2, "Metal2 pin"), (10, 25, "Metal2 label"), (126, 2, "TopMetal1 pin")):
    index = merged.find_layer(layer, datatype)
    if index is None or placed.begin_shapes_rec(index).at_end():
        errors.append(f"nothing on {name} ({layer}/{datatype})")
if errors:
    sys.exit("merge_gds.py: " + "; ".join(errors))

merged.write(args.gds)
print(f"merge_gds.py: {args.gds}, {sum(1 for _ in merged.each_cell())} cells")
