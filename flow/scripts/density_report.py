#!/usr/bin/env python3
"""Density of a GDS by the kit's KLayout density deck, as a report.

The engine carries no metal or active fill: the die fills it. This report runs
the kit's density deck on a GDS as it stands and writes, for each layer, the
global density against the deck's limits and the number of windows that break
a local rule, so that the die's fill can be planned. It does not judge the
layout. It fails when the deck does not finish, or when its table or report
database cannot be read in full.

    density_report.py run --gds G --topcell T --out DIR [--threads N] [--timeout S]
    density_report.py empty-layout --gds G     (a GDS with one empty cell)
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"
# Layers whose global density the deck prints; each must appear once.
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LINE = re.compile(r"\b(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]")
LIMIT = re.compile(r"(Min|Max) = ([0-9.]+)%")


def run(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("density_report: PDK_ROOT is not set")
    deck = os.path.join(pdk, DECK)
    for path in (deck, args.gds):
        if not os.path.isfile(path):
            sys.exit(f"density_report: {path} does not exist")
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "density.log")
    rdb = os.path.abspath(os.path.join(args.out, "density.lyrdb"))
    for path in (log, rdb):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={rdb}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"density_report: the deck did not finish in {args.timeout} s, see {log}")
    if result.returncode != 0:
        sys.exit(f"density_report: klayout exited with {result.returncode}, see {log}")

    text = open(log).read()
    if "KLayout DRC run for density table completed" not in text:
        sys.exit(f"density_report: the deck's density table did not complete, see {log}")
    found = {}
    for match in LINE.finditer(text):
        layer, value, limits = match.group(1), float(match.group(2)), dict(LIMIT.findall(match.group(3)))
        if layer in found:
            sys.exit(f"density_report: {layer} appears twice in {log}")
        found[layer] = (value, float(limits["Min"]) if "Min" in limits else None,
                        float(limits["Max"]) if "Max" in limits else None)
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        sys.exit(f"density_report: no density for {', '.join(missing)} in {log}")

    if not os.path.isfile(rdb):
        sys.exit(f"density_report: no report database {rdb}")
    try:
        root = ET.parse(rdb).getroot()
    except ET.ParseError as error:
        sys.exit(f"density_report: {rdb} cannot be read: {error}")
    markers = {}
    items = root.find("items")
    if items is None:
        sys.exit(f"density_report: {rdb} has no item list")
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            sys.exit(f"density_report: an item without a category in {rdb}")
        category = category.strip().strip("'")
        markers[category] = markers.get(category, 0) + 1

    lines = [f"density of {args.gds} (top cell {args.topcell}) by the kit's density deck, as it stands",
             "", f"{'layer':<10} {'density':>8} {'min':>6} {'max':>6}  against the limits"]
    for layer in LAYERS:
        value, low, high = found[layer]
        state = "below min" if low is not None and value < low else "above max" if high is not None and value > high else "inside"
        lines.append(f"{layer:<10} {value:>7.2f}% {low if low is not None else '-':>6} {high if high is not None else '-':>6}  {state}")
    lines += ["", "markers by rule (global rules give one marker, local rules one per window)"]
    lines += [f"{rule:<10} {count}" for rule, count in sorted(markers.items())] or ["none"]
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def empty_layout(args):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layout.create_cell("density_empty")
    os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
    layout.write(args.gds)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("run")
    p.add_argument("--gds", required=True)
    p.add_argument("--topcell", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--threads", type=int, default=4)
    p.add_argument("--timeout", type=int, default=3600)
    p.set_defaults(function=run)
    p = sub.add_parser("empty-layout")
    p.add_argument("--gds", required=True)
    p.set_defaults(function=empty_layout)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
