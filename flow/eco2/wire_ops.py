#!/usr/bin/env python3
import argparse
import re
import sys

from routes import read_nets


def operations(lines):
    """A net's regular wiring as path, point, via and rect steps."""
    for line in lines:
        words = re.sub(r"^(ROUTED|NEW)\s+", "", line).replace(";", " ")
        layer = words.split()[0]
        yield f"path {layer}"
        rest = words[len(layer):]
        x = y = None
        for token in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|([A-Za-z]\w*)", rest):
            if token.group(4) is not None:
                yield "rect " + " ".join(token.group(k) for k in range(4, 8))
            elif token.group(8) is not None:
                yield f"via {token.group(8)}"
            else:
                x = x if token.group(1) == "*" else int(token.group(1))
                y = y if token.group(2) == "*" else int(token.group(2))
                yield f"point {x} {y}" + ("" if token.group(3) is None else f" {token.group(3)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets, _ = read_nets(args.def_file)
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    with open(args.out, "w") as handle:
        for name in wanted:
            if name not in nets:
                raise SystemExit(f"wire_ops: {name} is not in {args.def_file}")
            lines = nets[name][1]
            if not lines:
                raise SystemExit(f"wire_ops: {name} is not routed in {args.def_file}")
            handle.write(f"net {name}\n")
            for step in operations(lines):
                handle.write(step + "\n")
    print(f"wire_ops: {len(wanted)} nets")


if __name__ == "__main__":
    sys.exit(main())
