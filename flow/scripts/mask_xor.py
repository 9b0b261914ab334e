#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
ROUTING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
MASK_PURPOSES = {"drawing", "filler", "mask"}

# Layers that the kit draws with a drawing purpose but that only mark devices,
# blocks or boundaries for DRC, LVS and extraction. No mask is made from them.
MARKERS = {"TEXT", "Recog", "DigiBnd", "DigiSub", "RES", "SRAM", "TRANS", "IND", "HeatTrans", "HeatRes",
           "NoRCX", "NoDRC", "RadHard", "MemCap", "RFMEM", "IC", "Varicap", "PolyRes", "Substrate",
           "EdgeSeal", "dfpad", "NoMetFiller", "prBoundary", "Exchange0", "Exchange1", "Exchange2",
           "Exchange3", "Exchange4"}

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("new")
parser.add_argument("report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
args = parser.parse_args()

start = time.time()
lines = [f"base {args.base}", f"new  {args.new}"]
failures = []
steps = []


def finish():
    lines.append(f"time {time.time() - start:.0f} s on {args.threads} threads" + "".join(
        f", {step} {seconds:.0f} s" for step, seconds in steps))
    if failures:
        lines.append("mask_xor: FAIL, " + "; ".join(failures))
    else:
        lines.append("mask_xor: PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("masks:", "metal/via", "base layers:", "time", "mask_xor:")):
            print(line)
    sys.exit(1 if failures else 0)


# KIT LAYER NAMES
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    failures.append("PDK_ROOT is not set, so the kit's layer names cannot be read")
    finish()
names = {}
try:
    entries = list(ET.parse(os.path.join(pdk, LAYER_PROPERTIES)).getroot().iter("properties"))
except (OSError, ET.ParseError) as error:
    failures.append(f"the kit's layer properties cannot be read: {error}")
    finish()
for entry in entries:
    name, source = entry.findtext("name"), entry.findtext("source") or ""
    number, _, datatype = source.strip().split("@")[0].partition("/")
    if name and number.isdigit() and datatype.isdigit():
        names[(int(number), int(datatype))] = name.strip()
if not names:
    failures.append(f"no layers in {LAYER_PROPERTIES}")
    finish()

# LAYOUTS
layouts = {}
for side, path in (("base", args.base), ("new", args.new)):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        failures.append(f"{side} {path} cannot be read: {str(error).splitlines()[0]}")
        continue
    tops = layout.top_cells()
    if len(tops) != 1:
        failures.append(f"{side} has {len(tops)} top cells, so there is no single layout to flatten")
        continue
    layouts[side] = (layout, tops[0])
if len(layouts) < 2:
    finish()
steps.append(("reading", time.time() - start))
base, base_top = layouts["base"]
new, new_top = layouts["new"]
lines.append(f"top cell {base_top.name} and {new_top.name}, dbu {base.dbu} and {new.dbu} um")
if base_top.name != new_top.name:
    failures.append(f"top cells differ ({base_top.name}, {new_top.name})")

# LAYER LIST
keys = set()
for layout in (base, new):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def stack_order(key):
    name = names.get(key, "")
    stem = name.split(".")[0]
    return (ROUTING.index(stem) if stem in ROUTING else -1, key)


layers = []
for key in sorted(keys, key=stack_order):
    name = names.get(key, f"{key[0]}/{key[1]}")
    stem, _, purpose = name.partition(".")
    layers.append({
        "key": key, "name": name, "stem": stem, "purpose": purpose,
        "known": key in names, "routing": key in names and stem in ROUTING,
        "base_index": base.layer(*key), "new_index": new.layer(*key),
    })


def has_shapes(layer, flags):
    for side, layout, top in (("base", base, base_top), ("new", new, new_top)):
        for cell_index in top.called_cells() + [top.cell_index()]:
            for _ in layout.cell(cell_index).shapes(layer[f"{side}_index"]).each(flags):
                return True
    return False


for layer in layers:
    layer["has_polygons"] = has_shapes(layer, db.Shapes.SRegions)
    layer["has_texts"] = has_shapes(layer, db.Shapes.STexts)
    layer["mask"] = (layer["has_polygons"] and layer["purpose"] in MASK_PURPOSES and layer["known"]
                     and layer["stem"] not in MARKERS)

# POLYGON XOR
# Flat, tile by tile. The clipped pieces are merged again afterwards, so that
# a polygon across a tile edge counts once.
processor = db.TilingProcessor()
processor.dbu = base.dbu
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
for number, layer in enumerate(layers):
    if not layer["has_polygons"]:
        continue
    layer["xor"] = db.Region()
    processor.input(f"a{number}", base_top.begin_shapes_rec(layer["base_index"]))
    processor.input(f"b{number}", new_top.begin_shapes_rec(layer["new_index"]))
    processor.output(f"x{number}", layer["xor"])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
mark = time.time()
try:
    processor.execute("mask_xor")
except Exception as error:
    failures.append(f"the tiled XOR did not run: {str(error).splitlines()[0]}")
    finish()
for layer in layers:
    if "xor" not in layer:
        layer["polygons"], layer["area"] = 0, 0.0
        continue
    try:
        merged = layer["xor"].merged()
        layer["polygons"], layer["area"] = merged.count(), merged.area() * base.dbu ** 2
    except Exception as error:
        layer["error"] = str(error).splitlines()[0]
steps.append(("polygons", time.time() - mark))

# TEXT COMPARISON
# Each text becomes a 2 dbu square that carries its string, and a square only
# matches one with the same string. This runs hierarchically, since the cells
# and SRAMs hold millions of labels flat. The shape store, unlike the tiling
# processor, keeps each file's database unit, so the new file is scaled here.
mark = time.time()
scale = db.ICplxTrans(new.dbu / base.dbu)
store = db.DeepShapeStore()
store.threads = args.threads
for layer in layers:
    layer["texts"] = 0
    if not layer["has_texts"]:
        continue
    try:
        base_texts = db.Texts(base_top.begin_shapes_rec(layer["base_index"]), store).polygons(1, "text")
        new_texts = db.Texts(new_top.begin_shapes_rec(layer["new_index"]), store, scale).polygons(1, "text")
        only_base = base_texts.not_(new_texts, db.Region.SamePropertiesConstraint)
        only_new = new_texts.not_(base_texts, db.Region.SamePropertiesConstraint)
        layer["texts"] = only_base.count() + only_new.count()
    except Exception as error:
        layer["error"] = str(error).splitlines()[0]
steps.append(("texts", time.time() - mark))

# REPORT
lines.append(f"flat polygon XOR in {args.tile:g} um tiles, texts compared by string and position")
lines.append("")
lines.append(f"{'layer':<22} {'gds':>7}  {'content':<13} {'mask':<4}  {'result':<9} {'polygons':>9} "
             f"{'area um2':>12} {'texts':>7}")
changed_masks = []
changed_other = []
changed_base = []
missed_base = []
for layer in layers:
    content = "+".join(kind for kind, present in (("shapes", layer["has_polygons"]), ("text", layer["has_texts"]))
                       if present) or "empty"
    if "error" in layer:
        result = "ERROR"
    elif layer["polygons"] or layer["texts"]:
        result = "differs"
    else:
        result = "same"
    gds = f"{layer['key'][0]}/{layer['key'][1]}"
    lines.append(f"{layer['name']:<22} {gds:>7}  {content:<13} {'yes' if layer['mask'] else 'no':<4}  {result:<9} "
                 f"{layer.get('polygons', 0):>9} {layer.get('area', 0.0):>12.3f} {layer['texts']:>7}")
    if result == "same":
        continue
    if result == "ERROR":
        failures.append(f"{layer['name']} was not compared: {layer['error']}")
        if not layer["routing"]:
            missed_base.append(layer["name"])
    elif not layer["routing"]:
        changed_base.append(layer["name"])
    elif layer["mask"]:
        if layer["stem"] not in changed_masks:
            changed_masks.append(layer["stem"])
    else:
        changed_other.append(layer["name"])
lines.append("")
text_only = [layer["name"] for layer in layers if layer["has_texts"] and not layer["has_polygons"]]
lines.append(f"text only, no mask: {' '.join(text_only) or 'none'}")
lines.append(f"masks: {len(changed_masks)} changed metal/via layers: {' '.join(changed_masks) or 'none'}")
if changed_other:
    lines.append(f"metal/via datatypes that make no mask but differ: {' '.join(changed_other)}")
if changed_base:
    lines.append(f"base layers: {len(changed_base)} differ: {' '.join(changed_base)}")
    failures.append("layers below Metal1 differ")
if missed_base:
    lines.append(f"base layers: {len(missed_base)} not compared: {' '.join(missed_base)}")
if not changed_base and not missed_base:
    lines.append("base layers: unchanged")
finish()
