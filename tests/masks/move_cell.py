#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--dx", type=float, default=0.48, help="um, one CoreSite")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"move_cell: {args.gds} has {len(tops)} top cells")
top = tops[0]

# PICK A LOGIC CELL
# The lowest, then leftmost, standard cell with a gate. The kit's fillers and
# decaps have gates too. They are skipped, so that the moved cell's pins leave
# the wires that reach them.
gate = layout.find_layer(5, 0)
if gate is None:
    sys.exit(f"move_cell: {args.gds} has nothing on GatPoly (5/0)")
chosen = None
for instance in top.each_inst():
    cell = instance.cell
    if instance.is_regular_array() or not cell.name.startswith("sg13g2_"):
        continue
    if cell.name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        continue
    if cell.begin_shapes_rec(gate).at_end():
        continue
    origin = instance.trans.disp
    if chosen is None or (origin.y, origin.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
        chosen = instance
if chosen is None:
    sys.exit(f"move_cell: {top.name} places no standard cell with a gate")

# MOVE
origin = chosen.dcplx_trans.disp
chosen.transform(db.DTrans(args.dx, 0))
layout.write(args.output)
print(f"move_cell: {chosen.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) um moved by {args.dx} um in x, {args.output}")
