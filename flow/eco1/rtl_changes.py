#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

STATE = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre", "$dlatch", "$adlatch", "$memwr_v2", "$meminit_v2"}


# RTL-LEVEL CONE SIGNATURES
# Both designs are read after proc and flatten, before any mapping, where a
# small RTL change leaves the rest of the design cell for cell the same. A
# register bit is named by its Q net, a block or kit cell by its instance.
class Design:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    better = not name.startswith("$") and ("$" in self.names.get(bit, "$") or len(label) < len(self.names[bit]))
                    if bit not in self.names or better:
                        self.names[bit] = label
        self.ports = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "output":
                    self.outputs[label] = [bit]
                elif isinstance(bit, int):
                    self.ports[bit] = label
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port, "input") == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.memo = {}

    def stateful(self, cell):
        return cell["type"] in STATE or not cell["type"].startswith("$")

    def bit_signature(self, bit):
        if not isinstance(bit, int):
            return "const:" + bit
        if bit in self.memo:
            return self.memo[bit]
        if bit not in self.driver:
            value = "port:" + self.ports.get(bit, self.names.get(bit, str(bit)))
        else:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in STATE:
                value = "state:" + self.names.get(bit, name)
            elif self.stateful(cell):
                value = f"block:{name}:{port}[{index}]"
            else:
                value = f"{self.cell_signature(name)}:{port}[{index}]"
        self.memo[bit] = value
        return value

    def cell_signature(self, name):
        key = ("cell", name)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = "loop:" + name
        cell = self.cells[name]
        parts = [cell["type"], json.dumps(cell.get("parameters", {}), sort_keys=True)]
        for port in sorted(cell["connections"]):
            if cell.get("port_directions", {}).get(port, "input") == "input":
                parts.append(port + "=" + ",".join(self.bit_signature(bit) for bit in cell["connections"][port]))
        value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[key] = value
        return value

    def endpoints(self):
        # Inputs of state, of blocks and kit cells, and the output ports.
        points = {}
        for name, cell in self.cells.items():
            if not self.stateful(cell):
                continue
            directions = cell.get("port_directions", {})
            if cell["type"] in STATE and "Q" in cell["connections"]:
                for index, q_bit in enumerate(cell["connections"]["Q"]):
                    label = self.names.get(q_bit, f"{name}[{index}]")
                    for port, bits in cell["connections"].items():
                        if directions.get(port) == "input":
                            wide = len(bits) == len(cell["connections"]["Q"])
                            points[f"reg:{label}/{port}"] = [bits[index]] if wide else bits
            else:
                label = cell.get("parameters", {}).get("MEMID", name)
                for port, bits in cell["connections"].items():
                    if directions.get(port) == "input":
                        points[f"cell:{label}/{port}"] = bits
        for label, bits in self.outputs.items():
            points[f"port:{label}/"] = bits
        return points


def main():
    parser = argparse.ArgumentParser(description="registers and cell pins whose input cone differs")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(200000)
    old = Design(args.old, args.top)
    new = Design(args.new, args.top)
    old_points = old.endpoints()
    new_points = new.endpoints()
    missing = sorted(set(old_points) ^ set(new_points))
    changed = []
    for point, bits in sorted(new_points.items()):
        if point in old_points:
            before = [old.bit_signature(bit) for bit in old_points[point]]
            after = [new.bit_signature(bit) for bit in bits]
            if before != after:
                changed.append(point)
    with open(args.out, "w") as handle:
        for point in changed:
            handle.write(f"changed {point}\n")
        for point in missing:
            handle.write(f"only_in_{'new' if point in new_points else 'old'} {point}\n")
    print(f"rtl_changes: {len(changed)} endpoints changed, {len(missing)} in one design only, "
          f"of {len(new_points)}")


if __name__ == "__main__":
    main()
