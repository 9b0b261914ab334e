#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from break_netlist import instances, replace_pin  # noqa: E402

MODULE = "beam_partition"


def reset_register(cells):
    """The flop whose D the port rst_n reaches through buffers."""
    net = "rst_n"
    for _ in range(16):
        for master, name, pins, span in cells:
            if master.startswith("sg13g2_sdfrb") and pins.get("D", "").strip() == net:
                return name, pins, span
        for master, name, pins, span in cells:
            if pins.get("A", "").strip() == net and re.match(r"sg13g2_(buf|dlygate)", master):
                net = pins["X"].strip()
                break
        else:
            break
    sys.exit(f"break_reset: no flop follows port rst_n of {MODULE}")


def main():
    parser = argparse.ArgumentParser(description="Copies of the gate-level netlists with one partition's reset cut")
    parser.add_argument("--top", required=True, help="netlist of beam_engine")
    parser.add_argument("--partition", required=True, help="netlist of beam_partition")
    parser.add_argument("--instance", default="u_partition2")
    parser.add_argument("--out", required=True, help="folder for the two copies")
    args = parser.parse_args()

    for path in (args.top, args.partition):
        if not Path(path).is_file():
            sys.exit(f"break_reset: no file {path}")
    broken = f"{MODULE}_broken"

    # PARTITION
    # The copy is renamed, so that the other instances keep the routed
    # netlist, and its reset register takes a constant high in place of rst_n.
    text = Path(args.partition).read_text()
    text, count = re.subn(rf"^module\s+{MODULE}\s*\(", f"module {broken} (", text, flags=re.M)
    if count != 1:
        sys.exit(f"break_reset: {count} modules {MODULE} in {args.partition}")
    name, pins, span = reset_register(instances(text))
    text = replace_pin(text, span, "D", pins["D"], "1'b1")
    print(f"partition: {name} D {pins['D']} -> 1'b1")

    # TOP
    top = Path(args.top).read_text()
    top, count = re.subn(rf"^(\s*){MODULE}\s+{re.escape(args.instance)}\s*\(", rf"\1{broken} {args.instance} (",
                         top, flags=re.M)
    if count != 1:
        sys.exit(f"break_reset: {count} instances {args.instance} of {MODULE} in {args.top}")
    print(f"top: {args.instance} is {broken}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{broken}.v").write_text(text)
    (out / "beam_engine.v").write_text(top)


if __name__ == "__main__":
    main()
