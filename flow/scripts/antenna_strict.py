#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METAL_LIMIT = 200.0

# The kit's deck counts a gate as protected when any diffusion joins its net
# through any layer, so a driver that only a higher metal reaches covers a
# long run below it. The strict copy has no diode flag, and a diode counts for
# a layer only when it joins the gate through that layer or those below.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# Cumulative ratio that each metal step of the deck judges.
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
METAL_ORDER = list(METAL_RATIOS)
LAYERS_PRESENT = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw", "metal2_drw"]
LAST_STEP = "Executing rule Ant.i"


class CheckError(Exception):
    pass


def strict_deck(deck_dir, target):
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        raise CheckError(f"missing kit deck {source}")
    text = source.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"kit deck changed: '{pattern}' matched {count} times, expected once")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        raise CheckError(f"kit deck changed: script_dir set {count} times, expected once")
    target.write_text(text)


# REPORT PARSING
def parse_trans(text):
    match = re.fullmatch(r"(r0|r90|r180|r270|m0|m45|m90|m135)(?: \*([-0-9.e]+))? ?([-0-9.e]+),([-0-9.e]+)",
                         text.strip())
    if not match:
        raise CheckError(f"unparsed cell transformation '{text}'")
    rotation, magnification, dx, dy = match.groups()
    if magnification not in (None, "1"):
        raise CheckError(f"magnified cell reference '{text}'")
    return rotation, float(dx), float(dy)


def apply_trans(trans, x, y):
    rotation, dx, dy = trans
    x, y = {
        "r0": (x, y), "r90": (-y, x), "r180": (-x, -y), "r270": (y, -x),
        "m0": (x, -y), "m45": (y, x), "m90": (-x, y), "m135": (-y, -x),
    }[rotation]
    return x + dx, y + dy


def cell_origins(root, top):
    parents = {}
    for cell in root.findall("./cells/cell"):
        name = cell.findtext("name")
        refs = []
        for ref in cell.findall("./references/ref"):
            refs.append((ref.findtext("parent"), parse_trans(ref.findtext("trans") or "")))
        parents[name] = refs
    if top not in parents:
        raise CheckError(f"report has no cell {top}")
    return parents


# A marker found inside a subcell is placed in the top by the first chain of
# references. Its multiplicity says how often it occurs.
def to_top(parents, cell, top, x, y, depth=0):
    if cell == top:
        return x, y
    if depth > 32 or not parents.get(cell):
        raise CheckError(f"marker in cell {cell} that the report does not place in {top}")
    parent, trans = parents[cell][0]
    x, y = apply_trans(trans, x, y)
    return to_top(parents, parent, top, x, y, depth + 1)


def parse_polygon(text):
    match = re.fullmatch(r"polygon: \((.*)\)", text.strip())
    if not match:
        raise CheckError(f"unparsed marker '{text}'")
    points = []
    for pair in match.group(1).split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def parse_report(path, top):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        raise CheckError(f"report {path} unreadable: {error}")
    if root.tag != "report-database":
        raise CheckError(f"report {path} is no report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"report top cell '{root.findtext('top-cell')}', expected {top}")
    categories = {(c.findtext("name") or "").strip("'") for c in root.findall("./categories/category")}
    missing = [f"Ant.b_{metal}" for metal in METAL_ORDER if f"Ant.b_{metal}" not in categories]
    if missing:
        raise CheckError(f"report lacks sections {' '.join(missing)}")
    parents = cell_origins(root, top)

    gates = {}
    others = []
    items = root.findall("./items/item")
    for index, item in enumerate(items):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        multiplicity = int(item.findtext("multiplicity") or "1")
        values = {}
        marker = None
        for value in item.findall("./values/value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                marker = text
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                raise CheckError(f"item {index} ({category}): unparsed value '{text}'")
            values[match.group(1)] = float(match.group(2))
        if category not in categories or marker is None:
            raise CheckError(f"item {index} ({category}): unknown section or no marker")
        x, y = to_top(parents, cell, top, *parse_polygon(marker))
        rule = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not rule or rule.group(1) not in METAL_RATIOS:
            others.append((category, x, y, multiplicity))
            continue
        metal = rule.group(1)
        key = METAL_RATIOS[metal]
        if key not in values:
            raise CheckError(f"item {index} ({category}): no value {key}")
        gate = gates.setdefault((cell, marker), {"x": x, "y": y, "count": multiplicity, "layers": {}})
        gate["layers"][metal] = values[key]
    return len(items), gates, others


# The report marks gates, not nets. Gates of one net carry the same ratio on
# every layer and lie close together, the NMOS and PMOS of an input at least.
def group_nets(gates, reach=50.0):
    nets = []
    for gate in sorted(gates, key=lambda gate: (gate["x"], gate["y"])):
        ratios = {metal: round(value, 3) for metal, value in gate["layers"].items()}
        for net in nets:
            if net["ratios"] == ratios and abs(net["x"] - gate["x"]) <= reach and abs(net["y"] - gate["y"]) <= reach:
                net["gates"] += gate["count"]
                break
        else:
            first = min(ratios, key=METAL_ORDER.index)
            nets.append({"x": gate["x"], "y": gate["y"], "gates": gate["count"], "ratios": ratios, "first": first,
                         "ratio": gate["layers"][first], "worst": max(gate["layers"].values())})
    return sorted(nets, key=lambda net: -net["worst"])


# RUN
def run_check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.lyrdb"
    summary = out / "summary.txt"
    for stale in (report, summary):
        stale.unlink(missing_ok=True)

    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("klayout not found")
    gds = Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        raise CheckError(f"missing layout {gds}")
    deck = out / "strict.drc"
    strict_deck(Path(os.environ["PDK_ROOT"]) / DECK, deck)

    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}",
               "-rd", f"log={(out / 'deck.log').resolve()}"]
    log = out / "klayout.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout timed out after {args.timeout} s, see {log}")
    elapsed = time.monotonic() - started
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"klayout exited with {status}, see {log}")
    if LAST_STEP not in text:
        raise CheckError(f"deck stopped before its last rule, see {log}")
    counts = dict(re.findall(r"(\w+_drw) has (\d+) polygons", text))
    empty = [layer for layer in LAYERS_PRESENT if int(counts.get(layer, 0)) == 0]
    if empty:
        raise CheckError(f"no polygons on {' '.join(empty)} in {args.topcell}")
    if not report.is_file():
        raise CheckError(f"klayout left no report {report}")

    items, gates, others = parse_report(report, args.topcell)
    nets = group_nets(gates.values())
    over = [net for net in nets if net["worst"] > args.max_ratio]

    lines = [
        f"STRICT ANTENNA {args.topcell}",
        f"layout {gds.resolve()}",
        f"deck {deck} (kit antenna.drc, diode counted per layer), klayout {elapsed:.0f} s",
        f"polygons: " + ", ".join(f"{layer.removesuffix('_drw')} {counts[layer]}" for layer in LAYERS_PRESENT),
        f"report {report}: {items} items, {len(gates)} gates on {len(nets)} nets at or over {METAL_LIMIT:.0f}, "
        f"{len(over)} nets over {args.max_ratio:.0f}, {len(others)} items of other rules",
    ]
    if nets:
        lines.append(f"{'x um':>10} {'y um':>10} {'gates':>5} {'first layer':>11} {'ratio':>9} {'worst':>9}  verdict")
    for net in nets:
        verdict = "FAIL" if net["worst"] > args.max_ratio else "stands"
        lines.append(f"{net['x']:10.2f} {net['y']:10.2f} {net['gates']:5d} {net['first']:>11} "
                     f"{net['ratio']:9.2f} {net['worst']:9.2f}  {verdict}")
    for category, x, y, count in others:
        lines.append(f"{x:10.2f} {y:10.2f} {count:5d} {category:>11}  FAIL")
    failed = bool(over or others)
    lines.append(f"RESULT {'FAIL' if failed else 'PASS'}")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# BAD LAYOUT
# One NMOS gate whose poly reaches a 200 um Metal2 run, with the only
# diffusion of the net joined at the run's far end through Metal3, as a
# router's jog leaves it. The kit's deck passes it, the strict copy must not.
# A second gate with a 50 um run stays under the limit.
def write_bad_layout(args):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.topcell)
    layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
              "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

    def box(name, x1, y1, x2, y2):
        top.shapes(layout.layer(*layers[name])).insert(db.DBox(x1, y1, x2, y2))

    def gate_with_run(x, length):
        box("Activ", x, 0, x + 2, 1)
        box("GatPoly", x + 0.935, -0.5, x + 1.065, 2.5)
        box("GatPoly", x + 0.75, 2.0, x + 1.25, 2.5)
        box("Cont", x + 0.92, 2.17, x + 1.08, 2.33)
        box("Metal1", x + 0.75, 2.0, x + 1.25, 2.5)
        box("Via1", x + 0.905, 2.155, x + 1.095, 2.345)
        box("Metal2", x + 0.9, 2.0, x + 1.1, 2.0 + length)

    gate_with_run(0, 200)
    end = 202
    box("Via2", 0.905, end - 0.345, 1.095, end - 0.155)
    box("Metal3", 0.75, end - 0.5, 6.0, end)
    box("Via2", 5.405, end - 0.345, 5.595, end - 0.155)
    box("Metal2", 5.25, end - 0.5, 5.75, end)
    box("Via1", 5.405, end - 0.345, 5.595, end - 0.155)
    box("Metal1", 5.0, end - 1.5, 6.0, end)
    box("Cont", 5.42, end - 1.0, 5.58, end - 0.84)
    box("Activ", 5.0, end - 1.5, 6.0, end - 0.5)
    gate_with_run(20, 50)

    Path(args.gds).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.gds)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS with the kit's KLayout deck")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--gds", required=True)
    check.add_argument("--topcell", required=True)
    check.add_argument("--out", required=True)
    check.add_argument("--max-ratio", type=float, default=220.0)
    check.add_argument("--threads", type=int, default=1)
    check.add_argument("--timeout", type=int, default=7200)
    bad = commands.add_parser("bad-layout")
    bad.add_argument("--gds", required=True)
    bad.add_argument("--topcell", default="antenna_bad")
    args = parser.parse_args()
    try:
        if args.command == "check":
            return run_check(args)
        return write_bad_layout(args)
    except CheckError as error:
        print(f"antenna_strict: {error}", file=sys.stderr)
        if args.command == "check":
            Path(args.out, "summary.txt").write_text(f"STRICT ANTENNA {args.topcell}\nRESULT FAIL: {error}\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
