#!/usr/bin/env python3
import argparse
import json

# A copy of a design read by rtl_changes.py with one constant bit inverted at
# an input of the first comparison cell of a named register's module path.
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--scope", required=True, help="cell name prefix, such as u_chain_adder.")
args = parser.parse_args()

data = json.load(open(args.design))
cells = data["modules"][args.top]["cells"]
for name in sorted(cells):
    cell = cells[name]
    if not name.startswith(args.scope) and f"\\{args.scope}" not in name and args.scope not in name:
        continue
    if cell["type"] not in ("$eq", "$ne", "$add", "$sub", "$and", "$or"):
        continue
    for port in ("B", "A"):
        bits = cell["connections"].get(port, [])
        for index, bit in enumerate(bits):
            if bit in ("0", "1"):
                bits[index] = "1" if bit == "0" else "0"
                json.dump(data, open(args.out, "w"))
                print(f"plant_change: {name} ({cell['type']}) port {port} bit {index} inverted")
                raise SystemExit(0)
raise SystemExit(f"plant_change: no constant input in a cell under {args.scope}")
