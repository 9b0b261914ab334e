#!/usr/bin/env python3
import math
import re
import sys

USAGE = "usage: tie_spare_plan.py PARTITION_DEF TOP_DEF SETRC_TCL LIBERTY..."

TIE_OUTPUTS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE_MIX = {
    "sg13g2_nand2_1": 3, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_inv_1": 2, "sg13g2_buf_1": 1, "sg13g2_buf_4": 1, "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1, "sg13g2_sdfrbpq_1": 1, "sg13g2_tielo": 1,
}
WEAK_CELLS = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1")
LARGEST_LOAD = ("sg13g2_sdfrbpq_1", "RESET_B")

MAX_LOADS = 32
TIE_RADIUS = 40.0                 # um, flow target
TIE_LIMIT = 50.0                  # um, final layout
CAP_RESERVE = 0.25                # of the tie's capacitance limit
SLOW_CAP_SCALE = 1.12
SPARE_TARGET = 140.0              # um, flow target
SPARE_PITCH = {"partition": 120.0, "top": 140.0}
KEEP_TIES = {"partition": (), "top": ("scan_lockup_",)}
TIE_AREA_LIMIT = {"partition": 1362.0, "top": 4188.0}
# Least setup slack at a partition register input in release 1.2 (slow, extracted),
# and the margin that a spare must leave of it.
REGISTER_SLACK = 0.88             # ns
SETUP_MARGIN = 0.2                # ns
SOURCE_SLEW = 0.1                 # ns, at the input of the net's driver


def fail(message):
    sys.exit(f"tie_spare_plan: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[\w.+\-]+(?:\[[\w:]*\])?|[{}();:,]')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("root", [])]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                stack[-1].attributes[token] = tokens[index + 2].strip('"')
                index += 3
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index + 2)
                args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].attributes.setdefault(token, args)
            else:
                raise ValueError(token)
    except (IndexError, ValueError):
        fail(f"{path} is not Liberty near token {index}")
    libraries = stack[0].find("library")
    if len(stack) != 1 or not libraries:
        fail(f"{path} holds no complete library group")
    return libraries[0]


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.templates = {}
        self.defaults = {}
        for path in paths:
            library = read_liberty(path)
            for key, value in library.attributes.items():
                self.defaults.setdefault(key, value)
            for template in library.find("lu_table_template"):
                self.templates[template.args[0]] = template
            for cell in library.find("cell"):
                self.cells[cell.args[0]] = cell

    def cell(self, name):
        if name not in self.cells:
            fail(f"{name} is in no Liberty file given")
        return self.cells[name]

    def area(self, name):
        return float(self.cell(name).attributes["area"])

    def pin_capacitance(self, master, pin):
        cell = self.cell(master)
        base = re.sub(r"\[\d+\]$", "", pin)
        for group in cell.find("pin", pin) + cell.find("pin", base):
            if "capacitance" in group.attributes:
                return float(group.attributes["capacitance"])
        for bus in cell.find("bus", base):
            for group in bus.find("pin", pin):
                if "capacitance" in group.attributes:
                    return float(group.attributes["capacitance"])
            if "capacitance" in bus.attributes:
                return float(bus.attributes["capacitance"])
        fail(f"{master}/{pin} has no capacitance")

    def table(self, master, output, related, kind):
        for pin in self.cell(master).find("pin", output):
            for timing in pin.find("timing"):
                if timing.attributes.get("related_pin") != related:
                    continue
                for table in timing.find(kind):
                    template = self.templates[table.args[0]]
                    first = [float(x) for x in table.attributes["index_1"][0].split(",")]
                    second = [float(x) for x in table.attributes["index_2"][0].split(",")]
                    values = [[float(x) for x in row.split(",")] for row in table.attributes["values"]]
                    if template.attributes["variable_1"] != "input_net_transition":
                        first, second = second, first
                        values = [list(column) for column in zip(*values)]
                    return first, second, values
        fail(f"{master} has no {kind} table from {related} to {output}")


def interpolate(table, slew, load):
    first, second, values = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_weight = bracket(first, slew)
    column, column_weight = bracket(second, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_weight
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_weight
    return low + (high - low) * row_weight


def arc(library, master, slew, load):
    outputs = [pin.args[0] for pin in library.cell(master).find("pin")
               if pin.attributes.get("direction") == "output"]
    delay = max(interpolate(library.table(master, outputs[0], "A", kind), slew, load)
                for kind in ("cell_rise", "cell_fall"))
    transition = max(interpolate(library.table(master, outputs[0], "A", kind), slew, load)
                     for kind in ("rise_transition", "fall_transition"))
    return delay, transition


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.rows = []
        self.nets = []
        section = None
        statement = []
        text = read_text(path)
        if not re.search(r"^END DESIGN", text, re.M):
            fail(f"{path} ends before END DESIGN")
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DESIGN":
                    self.design = words[1]
                elif words[0] == "DIEAREA":
                    self.die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self.read_component(statement)
                    statement = []
            else:
                # A net's pins come before its first "+", and its wiring is skipped.
                if words[0] == "-":
                    statement = [line]
                elif statement:
                    statement.append(line)
                if statement and ("+" in words or line.rstrip().endswith(";")):
                    self.read_net(statement)
                    statement = []
        if not self.components or not self.nets or not self.rows:
            fail(f"{path} has no placed components, nets or rows")
        heights = sorted({row[1] for row in self.rows})
        self.row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.rows = [(x0, y, x1, y + self.row_height) for x0, y, x1 in self.rows]

    def read_component(self, lines):
        text = " ".join(lines)
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not match:
            fail(f"{self.path}: unplaced component {text.split()[1]}")
        self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    def read_net(self, lines):
        text = " ".join(lines).split("+")[0]
        match = re.match(r"\s*-\s+(\S+)", text)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[match.end():])
        self.nets.append((match.group(1), pins))


def centre(layout, library, name):
    master, x, y = layout.components[name]
    width = library.area(master) * layout.dbu ** 2 / layout.row_height
    return x + width / 2, y + layout.row_height / 2


# REGIONS

def regions(top, partition):
    width = partition.die[2] - partition.die[0]
    height = partition.die[3] - partition.die[1]
    boxes = [(x, y) for master, x, y in top.components.values() if master == partition.design]
    if len(boxes) != 4:
        fail(f"{top.path} places {len(boxes)} instances of {partition.design}, not 4")
    west = min(x for x, y in boxes)
    east = max(x for x, y in boxes) + width
    spine_south = min(y for x, y in boxes) + height
    spine_north = max(y for x, y in boxes)
    die = top.die
    return {
        "west strip": (die[0], die[1], west, die[3]),
        "spine": (west, spine_south, east, spine_north),
        "east strip": (east, die[1], die[2], die[3]),
    }


def region_of(named, x, y):
    for name, (x0, y0, x1, y1) in named.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "other"


def row_area(layout, box):
    x0, y0, x1, y1 = box
    total = 0
    for rx0, ry0, rx1, ry1 in layout.rows:
        total += max(0, min(x1, rx1) - max(x0, rx0)) * max(0, min(y1, ry1) - max(y0, ry0))
    return total / layout.dbu ** 2


# TIE LOADS

def tie_loads(layout, library, keep):
    loads = []
    kept = 0
    for name, pins in layout.nets:
        drivers = [(inst, pin) for inst, pin in pins
                   if inst in layout.components and TIE_OUTPUTS.get(layout.components[inst][0]) == pin]
        if len(drivers) != 1 or any(inst == "PIN" for inst, pin in pins):
            continue
        tie = drivers[0][0]
        if any(inst.startswith(prefix) for inst, pin in pins for prefix in keep):
            kept += 1
            continue
        for inst, pin in pins:
            if (inst, pin) == drivers[0]:
                continue
            master = layout.components[inst][0]
            if master in TIE_OUTPUTS or not master.startswith("sg13g2_"):
                # Macro pins: the old tie stood beside its pin.
                x, y = centre(layout, library, tie)
            else:
                x, y = centre(layout, library, inst)
            kind = layout.components[tie][0]
            loads.append((kind, x, y, library.pin_capacitance(master, pin.replace("\\", ""))))
    if not loads:
        fail(f"{layout.path} has no tie loads")
    return loads, kept


def rectilinear_tree(points):
    # Prim's spanning tree, an upper bound of the router's Steiner tree.
    remaining = list(points[1:])
    best = [abs(x - points[0][0]) + abs(y - points[0][1]) for x, y in remaining]
    total = 0.0
    while remaining:
        index = min(range(len(remaining)), key=best.__getitem__)
        total += best[index]
        x, y = remaining.pop(index)
        best.pop(index)
        best = [min(b, abs(x - px) + abs(y - py)) for b, (px, py) in zip(best, remaining)]
    return total


def cluster_ties(loads, dbu, max_loads, radius):
    span = 2 * radius * dbu
    clusters = []
    for kind in sorted({load[0] for load in loads}):
        entries = [(x + y, x - y, x, y, cap) for k, x, y, cap in loads if k == kind]
        u_min = min(entry[0] for entry in entries)
        columns = {}
        for entry in entries:
            columns.setdefault(int((entry[0] - u_min) // span), []).append(entry)
        for column in sorted(columns):
            members = sorted(columns[column], key=lambda entry: entry[1])
            first = 0
            while first < len(members):
                last = first
                while last + 1 < len(members) and last + 1 - first < max_loads \
                        and members[last + 1][1] - members[first][1] <= span:
                    last += 1
                cluster = members[first:last + 1]
                u = (min(e[0] for e in cluster) + max(e[0] for e in cluster)) / 2
                v = (min(e[1] for e in cluster) + max(e[1] for e in cluster)) / 2
                tie = ((u + v) / 2, (u - v) / 2)
                wire = rectilinear_tree([tie] + [(e[2], e[3]) for e in cluster]) / dbu
                farthest = max(abs(e[2] - tie[0]) + abs(e[3] - tie[1]) for e in cluster) / dbu
                clusters.append((kind, tie, len(cluster), wire, sum(e[4] for e in cluster), farthest))
                first = last + 1
    return clusters


def neighbours(loads, dbu, radius):
    size = radius * dbu
    buckets = {}
    for kind, x, y, cap in loads:
        buckets.setdefault((kind, int(x // size), int(y // size)), []).append((x, y))
    counts = []
    for kind, x, y, cap in loads:
        i, j = int(x // size), int(y // size)
        count = 0
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for px, py in buckets.get((kind, i + di, j + dj), ()):
                    if abs(px - x) + abs(py - y) <= size:
                        count += 1
        counts.append(count)
    return counts


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))] if ordered else 0


# SPARE LATTICE

def spare_groups(layout, library, pitch, target):
    dbu = layout.dbu
    step = pitch * dbu
    limit = target * dbu
    margin = 30.0 * dbu
    halo = 15.0 * dbu
    points = [centre(layout, library, name) for name, (master, x, y) in layout.components.items()
              if master.startswith("sg13g2_") and not NOT_LOGIC.match(master)]
    lattice = {}
    for x, y in points:
        i_plus_j = 2 * round((x + y) / (2.0 * step))
        i_minus_j = 2 * round((x - y) / (2.0 * step))
        i, j = (i_plus_j + i_minus_j) // 2, (i_plus_j - i_minus_j) // 2
        distance = abs(x - i * step) + abs(y - j * step)
        if (i, j) not in lattice or distance < lattice[(i, j)][0]:
            lattice[(i, j)] = (distance, x, y)

    def free(x, y):
        return any(x0 + halo <= x < x1 - margin and y0 <= y < y1 for x0, y0, x1, y1 in layout.rows)

    groups = []
    for (i, j), (distance, x, y) in sorted(lattice.items()):
        groups.append((i * step, j * step) if free(i * step, j * step) else (x, y))
    on_lattice = len(groups)
    nearest = [min(abs(x - gx) + abs(y - gy) for gx, gy in groups) for x, y in points]
    while max(nearest) > limit:
        worst = nearest.index(max(nearest))
        gx, gy = points[worst]
        groups.append((gx, gy))
        nearest = [min(best, abs(x - gx) + abs(y - gy)) for best, (x, y) in zip(nearest, points)]
    return on_lattice, len(groups), max(nearest) / dbu


def logic_area(layout, library):
    return sum(library.area(master) for master, x, y in layout.components.values()
               if master.startswith("sg13g2_") and not NOT_LOGIC.match(master) and master not in TIE_OUTPUTS)


# REPORT

def wire_rc(path):
    text = read_text(path)
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        fail(f"{path} sets no signal wire RC")
    return float(match.group(1)), float(match.group(2)) * SLOW_CAP_SCALE


def spare_path(library, master, distance, resistance, capacitance, buffer=None):
    load_pin = library.pin_capacitance(*LARGEST_LOAD)
    spare_in = library.pin_capacitance(master, "A")
    wire = distance * capacitance
    drive_delay, drive_slew = arc(library, master, SOURCE_SLEW, load_pin + spare_in + wire)
    in_wire = resistance * distance * (wire / 2 + spare_in)
    slew = math.hypot(drive_slew, 2.2 * in_wire)
    if buffer:
        gate_delay, slew = arc(library, master, slew, library.pin_capacitance(buffer, "A"))
        master = buffer
    else:
        gate_delay = 0.0
    spare_delay, spare_slew = arc(library, master, slew, wire + load_pin)
    out_wire = resistance * distance * (wire / 2 + load_pin)
    total = drive_delay + in_wire + gate_delay + spare_delay + out_wire
    return total, math.hypot(spare_slew, 2.2 * out_wire), in_wire + out_wire


def report_ties(level, layout, named, library, capacitance):
    dbu = layout.dbu
    tie_area = library.area("sg13g2_tiehi")
    largest_pin = library.pin_capacitance(*LARGEST_LOAD)
    budget = float(library.defaults["default_max_capacitance"]) * (1 - CAP_RESERVE)
    loads, kept = tie_loads(layout, library, KEEP_TIES[level])
    clusters = cluster_ties(loads, dbu, MAX_LOADS, TIE_RADIUS)
    counts = {r: neighbours(loads, dbu, r) for r in (TIE_RADIUS, TIE_LIMIT)}
    print()
    print(f"TIE LOADS, {level} ({layout.design}, {len(loads)} loads, {kept} ties kept)")
    print(f"{'region':12} {'row um2':>9} {'loads':>6} {'/1000um2':>9} {'r40 med':>8} {'r40 p90':>8} "
          f"{'r50 med':>8} {'r50 p90':>8} {'ties':>5} {'loads/tie':>9} {'full':>5}")
    for name, box in named.items():
        members = [i for i, (k, x, y, c) in enumerate(loads) if region_of(named, x, y) == name]
        own = [c for c in clusters if region_of(named, *c[1]) == name]
        area = row_area(layout, box)
        columns = [percentile([counts[r][i] for i in members], f) for r in (TIE_RADIUS, TIE_LIMIT) for f in (0.5, 0.9)]
        print(f"{name:12} {area:9.0f} {len(members):6d} {1000 * len(members) / area:9.2f} "
              + " ".join(f"{value:8d}" for value in columns)
              + f" {len(own):5d} {len(members) / max(1, len(own)):9.1f} {sum(1 for c in own if c[2] == MAX_LOADS):5d}")
    stray = sum(1 for k, x, y, c in loads if region_of(named, x, y) == "other")
    if stray:
        print(f"{stray} loads outside the regions")

    heaviest = max(clusters, key=lambda c: c[4] + c[3] * capacitance)
    full_wire = max((c[3] for c in clusters if c[2] == MAX_LOADS), default=max(c[3] for c in clusters))
    print(f"heaviest tie net: {heaviest[2]} loads, {heaviest[4] * 1000:.0f} fF of pins and a {heaviest[3]:.0f} um "
          f"spanning tree, {(heaviest[4] + heaviest[3] * capacitance) * 1000:.0f} fF; farthest load "
          f"{max(c[5] for c in clusters):.1f} um")
    print(f"loads of {largest_pin * 1000:.2f} fF within {budget * 1000:.0f} fF beside {full_wire:.0f} um of wire: "
          f"{int((budget - full_wire * capacitance) / largest_pin)}")
    sweep = ", ".join(f"{len(cluster_ties(loads, dbu, MAX_LOADS, r))} at {r:.0f} um" for r in (30.0, 40.0, 50.0))
    print(f"shared ties by radius: {sweep}")
    groups = spare_groups(layout, library, SPARE_PITCH[level], SPARE_TARGET)[1]
    ties = len(clusters) + kept + groups
    print(f"ties: {len(clusters)} shared, {kept} kept, {groups} in spare groups, {ties} in all, "
          f"{ties * tie_area:.0f} um2 against at most {TIE_AREA_LIMIT[level]:.0f} um2")


def main():
    if len(sys.argv) < 5:
        sys.exit(USAGE)
    partition = Layout(sys.argv[1])
    top = Layout(sys.argv[2])
    resistance, capacitance = wire_rc(sys.argv[3])
    library = Library(sys.argv[4:])
    for name in list(SPARE_MIX) + list(TIE_OUTPUTS):
        library.cell(name)
    if "default_max_capacitance" not in library.defaults:
        fail("the Liberty files give no default_max_capacitance")

    print("LIBERTY AND WIRE (slow)")
    print(f"tie cell {library.area('sg13g2_tiehi'):.2f} um2, no timing tables, max capacitance "
          f"{float(library.defaults['default_max_capacitance']) * 1000:.0f} fF and max fanout "
          f"{library.defaults.get('default_max_fanout', '-')} by default")
    print(f"largest flop input {LARGEST_LOAD[0]}/{LARGEST_LOAD[1]} "
          f"{library.pin_capacitance(*LARGEST_LOAD) * 1000:.2f} fF")
    print(f"signal wire {resistance * 1000:.2f} ohm/um, {capacitance * 1000:.4f} fF/um (x{SLOW_CAP_SCALE})")

    xs = [row[0] for row in partition.rows] + [row[2] for row in partition.rows]
    ys = [row[1] for row in partition.rows] + [row[3] for row in partition.rows]
    report_ties("partition", partition, {"core": (min(xs), min(ys), max(xs), max(ys))}, library, capacitance)
    report_ties("top", top, regions(top, partition), library, capacitance)

    # SPARE GATE AT A DISTANCE
    budget = REGISTER_SLACK - SETUP_MARGIN
    print()
    print("SPARE AT DISTANCE d FROM ITS NET AND ITS LOAD (slow, worst edge, driver of the same kind)")
    print(f"{'cell':24} {'d um':>5} {'wire fF':>8} {'wires ns':>9} {'slew ns':>8} {'added ns':>9}")
    for master in WEAK_CELLS:
        base = spare_path(library, master, 0.0, resistance, capacitance)[0]
        for distance in (50.0, 100.0, 150.0, 200.0, 300.0):
            total, slew, wires = spare_path(library, master, distance, resistance, capacitance)
            print(f"{master:24} {distance:5.0f} {distance * capacitance * 1000:8.1f} {wires:9.3f} "
                  f"{slew:8.3f} {total - base:9.3f}")
        low, high = 0.0, 400.0
        while high - low > 0.5:
            middle = (low + high) / 2
            added = spare_path(library, master, middle, resistance, capacitance)[0] - base
            low, high = (middle, high) if added <= budget else (low, middle)
        total, slew, wires = spare_path(library, master, 150.0, resistance, capacitance, "sg13g2_buf_4")
        print(f"{master + ' + buf_4':24} {150:5d} {150 * capacitance * 1000:8.1f} {wires:9.3f} "
              f"{slew:8.3f} {total - base:9.3f}")
        print(f"{master}: {budget:.2f} ns reached at {low:.0f} um")

    print()
    print("SPARE LATTICE")
    group_area = sum(library.area(master) * count for master, count in SPARE_MIX.items())
    inputs = sum(count * sum(1 for pin in library.cell(master).find("pin")
                             if pin.attributes.get("direction") == "input")
                 for master, count in SPARE_MIX.items())
    print(f"group of {sum(SPARE_MIX.values())} cells, {group_area:.1f} um2 with its tie, {inputs} tied inputs")
    print(f"{'level':10} {'pitch':>5} {'lattice':>7} {'groups':>6} {'area um2':>9} {'share':>6} {'farthest':>8}")
    for level, layout in (("partition", partition), ("top", top)):
        area = logic_area(layout, library)
        for pitch in (100.0, 120.0, 140.0, 160.0):
            on_lattice, groups, worst = spare_groups(layout, library, pitch, SPARE_TARGET)
            print(f"{level:10} {pitch:5.0f} {on_lattice:7d} {groups:6d} {groups * group_area:9.0f} "
                  f"{100 * groups * group_area / area:5.2f}% {worst:8.1f}")
        print(f"{level:10} standard cells less ties, fill and diodes: {area:.0f} um2")


if __name__ == "__main__":
    main()
