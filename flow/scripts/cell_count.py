#!/usr/bin/env python3
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_s?df")

if len(sys.argv) < 3:
    sys.exit("usage: cell_count.py SYNTH_STAT STDCELL_LIBERTY")

# The stat table rounds areas to three digits, so standard cells take theirs from Liberty.
unit_area = {}
for liberty in sys.argv[2:]:
    with open(liberty) as handle:
        text = handle.read()
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
        unit_area[match.group(1)] = float(match.group(2))

counts = {}
areas = {}
with open(sys.argv[1]) as stat:
    for line in stat:
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+((?:sg13g2_|RM_IHPSG13_)\w+)\s*$", line)
        if match:
            name = match.group(3)
            if MACRO.match(name):
                unit_area.setdefault(name, float(match.group(2)) / int(match.group(1)))
            if name not in unit_area:
                sys.exit(f"cell_count.py: {name} has no area in the Liberty files given")
            counts[name] = int(match.group(1))
            areas[name] = counts[name] * unit_area[name]
if not counts:
    sys.exit(f"cell_count.py: no cell table in {sys.argv[1]}")

def total(test):
    return sum(n for name, n in counts.items() if test(name)), sum(a for name, a in areas.items() if test(name))

all_cells, all_area = total(lambda name: True)
macros, macro_area = total(lambda name: MACRO.match(name))
buffers, buffer_area = total(lambda name: BUFFER.match(name))
ties, tie_area = total(lambda name: TIE.match(name))
flops, flop_area = total(lambda name: FLOP.match(name))
logic = all_cells - macros - buffers - ties
logic_area = all_area - macro_area - buffer_area - tie_area

print(f"total_cells {all_cells}")
print(f"logic_cells {logic}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"flops {flops}")
print(f"macros {macros}")
print(f"logic_area_um2 {logic_area:.0f}")
print(f"cell_area_um2 {all_area - macro_area:.0f}")
