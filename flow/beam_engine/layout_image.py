#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="absolute path: the reader counts from the DEF's folder")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# READ
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.read_lef_with_def = False
config.instance_property_name = "name"
config.macro_resolution_mode = 1
options.lefdef_config = config
placed = db.Layout()
placed.read(args.def_file, options)
top = placed.top_cell()
if top is None or top.bbox().empty():
    sys.exit(f"layout_image.py: {args.def_file} has nothing to draw")

# CLASSES
kinds = [
    ("partition", r"^beam_partition$", 0x9ec5e8),
    ("sram", r"^RM_IHPSG13_", 0x606060),
    ("scan flop", r"^sg13g2_sdf", 0x2060c0),
    ("lockup or gate", r"^sg13g2_(dllrq|slgcp|dfrbp)", 0xe00000),
    ("buffer or tie", r"^sg13g2_(buf|tie|dlygate)", 0xf0a000),
    ("logic", r"^sg13g2_", 0x60b060),
]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("beam_engine")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
spares = picture.layer(23, 0)
outline = picture.layer(20, 0)
pins = picture.layer(21, 0)
blockages = picture.layer(22, 0)

canvas.shapes(outline).insert(top.bbox())
unknown = set()
for instance in top.each_inst():
    master = instance.cell.name
    # Spare cells are widened to be seen, and drawn over the rest.
    if str(instance.property("name") or "").startswith("spare_"):
        canvas.shapes(spares).insert(instance.bbox().enlarged(int(10.0 / placed.dbu), int(10.0 / placed.dbu)))
    # Vias, and fillers, which would cover the free rows.
    if master.startswith("VIA_") or re.match(r"^sg13g2_(fill|decap)_", master):
        continue
    for name, pattern, _ in kinds:
        if re.match(pattern, master):
            canvas.shapes(layers[name]).insert(instance.bbox())
            break
    else:
        unknown.add(master)
if unknown:
    sys.exit(f"layout_image.py: no class for {', '.join(sorted(unknown))}")

# Signal pins are widened to be seen.
for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    if "PIN" in (info.name or "").upper():
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if box.height() * placed.dbu < 50 and box.width() * placed.dbu < 50:
                canvas.shapes(pins).insert(box.enlarged(int(4.0 / placed.dbu), int(2.0 / placed.dbu)))

# Placement blockages, read from the DEF itself.
with open(args.def_file) as handle:
    text = handle.read()
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
if section:
    for coords in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        x0, y0, x1, y1 = (int(value) for value in coords)
        canvas.shapes(blockages).insert(db.Box(x0, y0, x1, y1))

# RENDER
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.clear_layers()


def add_layer(layer, colour, dither):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# The first layer listed is drawn on top.
add_layer(spares, 0x000000, 0)
add_layer(blockages, 0xd08080, 5)
for name, _, colour in kinds:
    add_layer(layers[name], colour, 0)
add_layer(outline, 0x000000, 1)
add_layer(pins, 0xd000d0, 0)

box = canvas.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.02))
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
counts = ", ".join(f"{name} {canvas.shapes(layers[name]).size()}" for name, _, _ in kinds)
print(f"layout_image: {args.png} {args.width} x {height}: {counts}, spares {canvas.shapes(spares).size()}, pins {canvas.shapes(pins).size()}, "
      f"blockages {canvas.shapes(blockages).size()}")
