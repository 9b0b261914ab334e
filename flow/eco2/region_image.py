#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_shapes import routing_widths, shapes  # noqa: E402
from routes import read_nets  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the ECO's routed DEF")
parser.add_argument("base_def", help="the release's routed DEF")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="absolute path: the reader counts from the DEF's folder")
parser.add_argument("--spares", required=True, help="the list of spares in use")
parser.add_argument("--plan", required=True, help="the connection plan, whose nets are the ECO's own")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--margin", type=float, default=20.0, help="um around the new wires")
args = parser.parse_args()

# NETS
used = {line.split("\t")[0] for line in open(args.spares) if line.strip() and not line.startswith("#")}
planned = {line.split("\t")[2] for line in open(args.plan) if line.strip() and not line.startswith("#")}
eco, units = read_nets(args.def_file)
base, _ = read_nets(args.base_def)
rerouted = [name for name in eco if name not in base or base[name][1] != eco[name][1]]
if not used or not rerouted:
    sys.exit("region_image: no spare in use or no rerouted net")
tech_lef = next((lef for lef in args.lef if lef.endswith("tech.lef")), None)
if not tech_lef:
    sys.exit("region_image: no technology LEF among --lef")
widths = routing_widths(tech_lef, units)

# CELLS
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "NAME"
options.lefdef_config = config
placed = db.Layout()
placed.read(args.def_file, options)
top = placed.top_cell()

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("beam_engine_eco2")
kinds = [("release", 0xc8c8c8), ("filler", 0xf0f0f0), ("spare", 0xf0b040), ("used", 0xe00000),
         ("neighbour", 0x80b0e0), ("wire", 0x1040c0)]
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(kinds)}
found = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA_"):
        continue
    name = str(instance.property("NAME") or "")
    if master.startswith("sg13g2_fill"):
        kind = "filler"
    elif name in used:
        kind = "used"
        found += 1
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        kind = "release"
    canvas.shapes(layers[kind]).insert(instance.bbox())
if found != len(used):
    sys.exit(f"region_image: {found} of {len(used)} spares in use found; the DEF reader gave no instance names")

# WIRES
window = db.Box()
for name in rerouted:
    kind = "wire" if name in planned else "neighbour"
    for shape in shapes(eco[name][1], widths):
        if shape[0] == "r":
            box = db.Box(*shape[2:])
            canvas.shapes(layers[kind]).insert(box)
            if kind == "wire":
                window += box

# RENDER
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for name, colour in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
margin = int(args.margin / picture.dbu)
window = window.enlarged(margin, margin)
view.zoom_box(db.DBox(window.left * picture.dbu, window.bottom * picture.dbu, window.right * picture.dbu,
                      window.top * picture.dbu))
height = int(args.width * window.height() / window.width())
view.save_image(args.png, args.width, height)
print(f"region_image: {args.png} {args.width} x {height}, window {window.width() * picture.dbu:.0f} x "
      f"{window.height() * picture.dbu:.0f} um, {found} spares in use, {len(rerouted)} rerouted nets")
