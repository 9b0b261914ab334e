#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,|\s*$)", re.S)


def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match[3]))
        found.append((match[1], match[2].strip(), pins, match.span(3)))
    return found


def chain_head(cells, chain):
    """The scan flop whose SCD the port scan_in[chain] reaches through buffers."""
    net = f"scan_in[{chain}]"
    for _ in range(16):
        for master, name, pins, span in cells:
            if pins.get("SCD", "").strip() == net:
                return name, pins, span
        for master, name, pins, span in cells:
            if pins.get("A", "").strip() == net and re.match(r"sg13g2_(buf|dlygate)", master):
                net = pins["X"].strip()
                break
        else:
            break
    sys.exit(f"break_netlist: no scan flop follows scan_in[{chain}]")


def replace_pin(text, span, pin, old, new):
    body = text[span[0]:span[1]]
    changed = body.replace(f".{pin}({old})", f".{pin}({new})", 1)
    if changed == body:
        sys.exit(f"break_netlist: .{pin}({old}) not found")
    return text[:span[0]] + changed + text[span[1]:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--mode", choices=("cut", "swap"), required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    cells = instances(text)
    name, pins, span = chain_head(cells, args.chain)

    # CUT
    # The chain's first flop takes a constant instead of the scan input.
    if args.mode == "cut":
        text = replace_pin(text, span, "SCD", pins["SCD"], "1'b0")
        print(f"cut: {name} SCD {pins['SCD']} -> 1'b0")

    # SWAP
    # The chain's first flop trades its scan input with a flop from the middle
    # of the netlist, which sits further down some chain.
    else:
        flops = [cell for cell in cells if cell[0].startswith("sg13g2_sdfrb") and cell[1] != name]
        other_name, other_pins, other_span = flops[len(flops) // 2][1:]
        first, second = sorted([(span, pins["SCD"], other_pins["SCD"]),
                                (other_span, other_pins["SCD"], pins["SCD"])], reverse=True)
        for place, old, new in (first, second):
            text = replace_pin(text, place, "SCD", old, new)
        print(f"swap: SCD of {name} ({pins['SCD']}) and {other_name} ({other_pins['SCD']})")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
