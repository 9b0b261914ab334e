#!/usr/bin/env python3
"""Power of one level's sign-off run by group, and of its clock network by cell type and branch."""
import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "Z"}
CLOCK_INPUTS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK", "clk"}
GATE_CELLS = ("sg13g2_lgcp", "sg13g2_slgcp")
GROUPS = ("clock", "sequential", "combinational", "macro")
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_groups(path):
    groups = defaultdict(set)
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUP "):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unreadable group line: {line.strip()}")
                groups[fields[1]].add(fields[2])
    if not groups["clock"] or not groups["sequential"]:
        fail(f"{path}: no clock or sequential group")
    return groups


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable figure")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instance -> (cell, {pin: net}) of a flat gate-level netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                pins[pin] = net
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def branch_names(clock_cells, netlist):
    """Each clock cell's branch: the clock gate above it, or the free tree."""
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    branch = {}

    def walk(name):
        seen = []
        current = name
        while current is not None and current not in branch:
            seen.append(current)
            cell, pins = netlist.get(current, ("", {}))
            if cell.startswith(GATE_CELLS):
                branch[current] = current
                seen.pop()
                break
            net = pins.get("A") or pins.get("CLK")
            current = drivers.get(net) if net else None
            if len(seen) > 200:
                fail(f"clock path above {name} does not end")
        root = branch.get(current, "free tree") if current is not None else "free tree"
        for item in seen:
            branch[item] = root

    for name in clock_cells:
        walk(name)
    sinks = defaultdict(int)
    for name, (cell, pins) in netlist.items():
        if cell.startswith(GATE_CELLS) or name in clock_cells:
            continue
        for pin, net in pins.items():
            if pin in CLOCK_INPUTS and net in drivers and drivers[net] in clock_cells:
                sinks[branch.get(drivers[net], "free tree")] += 1
    return branch, sinks


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run folder (report.json, power/)")
    parser.add_argument("--netlist", required=True, help="the routed gate-level netlist")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block's own sign-off report, whose power the run counts as a macro's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    for group in GROUPS:
        if f"{group}_power_mw" not in figures:
            fail(f"{args.run}/report.json has no {group}_power_mw")
    groups = read_groups(f"{args.run}/power/clocks.log")
    rows = read_instances(f"{args.run}/power/instances.tsv")
    netlist = read_netlist(args.netlist)
    blocks = {}
    for item in args.block:
        cell, _, path = item.partition("=")
        blocks[cell] = json.load(open(path))["figures"]["power_mw"]

    listed = {row[0] for row in rows}
    for group in ("clock", "sequential"):
        absent = sorted(groups[group] - listed)
        if absent:
            fail(f"{len(absent)} {group} instances are missing from the instance table, such as {absent[0]}")

    # GROUPS
    # A macro is a cell that the netlist does not map to a standard cell.
    totals = defaultdict(float)
    clock_rows = []
    for name, cell, internal, switching, leakage, total in rows:
        if cell in blocks:
            group = "macro"
            total = blocks[cell] * 1e-3
        elif not cell.startswith("sg13g2_"):
            group = "macro"
        elif name in groups["clock"]:
            group = "clock"
            clock_rows.append((name, cell, internal, switching, total))
        elif name in groups["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        totals[group] += total * 1e3
    for group in GROUPS:
        expected = figures[f"{group}_power_mw"]
        if abs(totals[group] - expected) > TOLERANCE * max(expected, 1.0):
            fail(f"{group} sums to {totals[group]:.3f} mW over the instances, the run reports {expected:.3f} mW")

    missing = [name for name, *_ in clock_rows if name not in netlist]
    if missing:
        fail(f"{len(missing)} clock cells are not in {args.netlist}, such as {missing[0]}")
    clock_cells = {name for name, *_ in clock_rows}
    branch, sinks = branch_names(clock_cells, netlist)

    lines = []
    lines.append(f"{report.get('name', '')}: power by group, workload at the typical corner ({args.run})")
    lines.append("")
    lines.append(f"{'group':16s} {'mW':>8s} {'share':>7s}")
    whole = figures["power_mw"]
    for group in GROUPS:
        lines.append(f"{group:16s} {figures[group + '_power_mw']:8.3f} {figures[group + '_power_mw'] / whole:7.1%}")
    lines.append(f"{'total':16s} {whole:8.3f}")
    for cell, power in blocks.items():
        count = sum(1 for row in rows if row[1] == cell)
        lines.append(f"macro holds {count} x {cell} at {power:.3f} mW, its own run's figure")
    lines.append("")

    # CELL TYPES
    by_cell = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, total in clock_rows:
        entry = by_cell[cell]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += total * 1e3
    lines.append("Clock network by cell type")
    lines.append(f"{'cell':24s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'total mW':>9s}")
    for cell, (count, internal, switching, total) in sorted(by_cell.items(), key=lambda item: -item[1][3]):
        lines.append(f"{cell:24s} {count:6d} {internal:9.3f} {switching:9.3f} {total:9.3f}")
    lines.append(f"{'all':24s} {len(clock_rows):6d} {sum(v[1] for v in by_cell.values()):9.3f} "
                 f"{sum(v[2] for v in by_cell.values()):9.3f} {sum(v[3] for v in by_cell.values()):9.3f}")
    lines.append("")

    # BRANCHES
    # Switching power is the driver's, so a branch holds its gate, its buffers
    # and the wire and pins that they drive.
    by_branch = defaultdict(lambda: [0, 0, 0.0])
    for name, cell, internal, switching, total in clock_rows:
        root = branch.get(name, "free tree")
        entry = by_branch[root]
        entry[1 if cell.startswith(GATE_CELLS) else 0] += 1
        entry[2] += total * 1e3
    by_pattern = defaultdict(lambda: [0, 0, 0, 0.0])
    for root, (cells, gates, total) in by_branch.items():
        entry = by_pattern["free tree" if root == "free tree" else pattern_of(root)]
        entry[0] += 1 if root != "free tree" else 0
        entry[1] += sinks.get(root, 0)
        entry[2] += cells
        entry[3] += total
    lines.append("Clock network by branch (gated nets grouped by name)")
    lines.append(f"{'branch':64s} {'gates':>5s} {'sinks':>6s} {'buffers':>7s} {'mW':>8s}")
    for pattern, (count, sink_count, cells, total) in sorted(by_pattern.items(), key=lambda item: -item[1][3]):
        lines.append(f"{pattern[:64]:64s} {count:5d} {sink_count:6d} {cells:7d} {total:8.3f}")
    lines.append("")
    lines.append("Each gated net")
    lines.append(f"{'gate':64s} {'sinks':>6s} {'buffers':>7s} {'mW':>8s}")
    for root, (cells, gates, total) in sorted(by_branch.items()):
        if root != "free tree":
            lines.append(f"{root[:64]:64s} {sinks.get(root, 0):6d} {cells:7d} {total:8.3f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


if __name__ == "__main__":
    main()
