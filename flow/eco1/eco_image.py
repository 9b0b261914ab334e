#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the ECO's routed DEF")
parser.add_argument("base_def", help="the release's routed DEF")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="absolute path: the reader counts from the DEF's folder")
parser.add_argument("--endpoints", required=True, help="the ECO's cone report, whose endpoint lines name the patched cells")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--margin", type=float, default=30.0, help="um around the new cells")
args = parser.parse_args()


def component_names(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s", line)
                if found:
                    names.add(found.group(1).replace("\\", ""))
    return names


# CELLS
base = component_names(args.base_def)
endpoints = set()
for line in open(args.endpoints):
    if line.startswith("endpoint "):
        endpoints.add(line.split()[1].rsplit("/", 1)[0])
if not base or not endpoints:
    sys.exit("eco_image.py: no release cells or no endpoints to draw")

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
canvas = picture.create_cell("beam_engine_eco1")
kinds = [("release", 0xc8c8c8), ("filler", 0xf0f0f0), ("endpoint", 0x2060c0), ("new", 0xe00000)]
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(kinds)}
new_box = db.Box()
found_endpoints = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA_"):
        continue
    name = str(instance.property("NAME") or "").replace("\\", "")
    box = instance.bbox()
    if master.startswith("sg13g2_fill"):
        kind = "filler"
    elif name in endpoints:
        kind = "endpoint"
        found_endpoints += 1
    elif name and name not in base:
        kind = "new"
        new_box += box
    else:
        kind = "release"
    canvas.shapes(layers[kind]).insert(box)
if new_box.empty():
    sys.exit("eco_image.py: no new cell found; the DEF reader gave no instance names")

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
window = new_box.enlarged(int(args.margin / picture.dbu), int(args.margin / picture.dbu))
view.zoom_box(db.DBox(window.left * picture.dbu, window.bottom * picture.dbu, window.right * picture.dbu,
                      window.top * picture.dbu))
height = int(args.width * window.height() / window.width())
view.save_image(args.png, args.width, height)
print(f"eco_image: {args.png} {args.width} x {height}, window {window.width() * picture.dbu:.0f} x "
      f"{window.height() * picture.dbu:.0f} um, new {canvas.shapes(layers['new']).size()}, "
      f"endpoints {found_endpoints}")
