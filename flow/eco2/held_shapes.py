#!/usr/bin/env python3
import argparse
import re
import sys

from routes import read_nets


def routing_widths(lef, units):
    """Default wire width of each routing layer, in database units."""
    widths = {}
    text = open(lef).read()
    for found in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        body = found.group(2)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and width:
            widths[found.group(1)] = round(float(width.group(1)) * units)
    if not widths:
        raise SystemExit(f"held_shapes: no routing layer in {lef}")
    return widths


def shapes(lines, widths):
    """Rectangles and vias of a net's regular wiring, as the DEF draws them."""
    for line in lines:
        words = re.sub(r"^(ROUTED|NEW)\s+", "", line).replace(";", " ")
        layer = words.split()[0]
        if layer not in widths:
            raise SystemExit(f"held_shapes: no width for layer {layer} in: {line}")
        half = widths[layer] // 2
        rest = words[len(layer):]
        points = []
        for token in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|([A-Za-z]\w*)", rest):
            if token.group(4) is not None:
                x, y, _ = points[-1]
                dx1, dy1, dx2, dy2 = (int(token.group(k)) for k in range(4, 8))
                yield ("r", layer, x + dx1, y + dy1, x + dx2, y + dy2)
            elif token.group(8) is not None:
                x, y, _ = points[-1]
                yield ("v", token.group(8), x, y)
            else:
                px, py, ext = token.group(1), token.group(2), token.group(3)
                x = points[-1][0] if px == "*" else int(px)
                y = points[-1][1] if py == "*" else int(py)
                points.append((x, y, half if ext is None else int(ext)))
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                yield ("r", layer, x1 - half, low, x1 + half, high)
            elif y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                yield ("r", layer, low, y1 - half, high, y1 + half)
            else:
                raise SystemExit(f"held_shapes: diagonal segment in: {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    nets, units = read_nets(args.def_file)
    widths = routing_widths(args.lef, units)
    count = 0
    with open(args.out, "w") as handle:
        for name, (_, lines) in nets.items():
            if not lines:
                continue
            handle.write(f"net {name}\n")
            for shape in shapes(lines, widths):
                handle.write(" ".join(str(item) for item in shape) + "\n")
                count += 1
    print(f"held_shapes: {len(nets)} nets, {count} shapes")


if __name__ == "__main__":
    sys.exit(main())
