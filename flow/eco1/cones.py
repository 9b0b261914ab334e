#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

from netlist import Netlist


# LIBERTY
# Pin directions, and which cells hold state or stand as blocks (flops,
# latches, clock gates, memories, the partition).
def read_liberty(paths):
    directions = {}
    boundary = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                cell_depth = depth
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
            if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|memory)\b", line):
                boundary.add(cell)
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                pin = None
                cell_depth = None
    return directions, boundary


class Cones:
    def __init__(self, netlist, directions, boundary):
        self.netlist = netlist
        self.directions = directions
        self.boundary = boundary
        self.driver = {}
        for name, (cell_type, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.direction(cell_type, pin) == "output":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def direction(self, cell_type, pin):
        pins = self.directions.get(cell_type)
        if pins is None:
            raise SystemExit(f"cones: no Liberty view of {cell_type}")
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\d+$", "", pin)
        for name, direction in pins.items():
            if name.startswith(bus):
                return direction
        raise SystemExit(f"cones: {cell_type} has no pin {pin}")

    def combinational(self, name):
        cell_type = self.netlist.cells[name][0]
        return cell_type not in self.boundary and "tie" not in cell_type

    def signature(self, net):
        # A cone's shape, ending at state, blocks, ports and constants, which
        # keep their names.
        if net in self.memo:
            return self.memo[net]
        if re.match(r"\d+'[hb]", net):
            value = "const:" + net
        elif net not in self.driver:
            value = "port:" + net
        else:
            name, pin = self.driver[net]
            cell_type, pins = self.netlist.cells[name]
            if not self.combinational(name):
                value = f"state:{name}:{pin}" if "tie" not in cell_type else f"tie:{cell_type}"
            else:
                parts = [cell_type, pin]
                for input_pin in sorted(pins):
                    if self.direction(cell_type, input_pin) == "input":
                        parts.append(f"{input_pin}={self.signature(pins[input_pin])}")
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value

    def endpoints(self):
        # Every input of state or a block, and every output port.
        points = {}
        for name, (cell_type, pins) in self.netlist.cells.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell_type, pin) == "input":
                    points[f"{name}/{pin}"] = net
        for port in self.netlist.outputs:
            points[port] = port
        return points

    def cone(self, net):
        # The combinational cells behind a net, and the nets at its edge.
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver or re.match(r"\d+'[hb]", current):
                leaves.add(current)
                continue
            name, _ = self.driver[current]
            if not self.combinational(name):
                leaves.add(current)
                continue
            cells.append(name)
            cell_type, pins = self.netlist.cells[name]
            for pin, input_net in pins.items():
                if self.direction(cell_type, pin) == "input":
                    stack.append(input_net)
        return cells, leaves


# PATCH PLAN
# The changed endpoints' cones in the new netlist, with its buffers dropped
# (the stage buffers the placed nets itself), as a Tcl script of lists for
# the ECO stage: new cells, the database nets at the cones' edges, and the
# endpoint pins to move onto the new cones.
def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    # The database keeps a netlist name's brackets escaped.
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="cones of the changed endpoints, as an ECO plan")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--old", required=True, help="the release's synthesised netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    directions, boundary = read_liberty(args.lib)
    old = Cones(Netlist(args.old, args.top), directions, boundary)
    new = Cones(Netlist(args.new, args.top), directions, boundary)

    def state_by_q(cones):
        found = {}
        for name, (cell_type, pins) in cones.netlist.cells.items():
            if cell_type in boundary and "Q" in pins:
                found[pins["Q"]] = name
        return found

    new_by_q = state_by_q(new)
    old_by_q = state_by_q(old)

    endpoints = []
    for line in open(args.changes):
        kind, point = line.split()
        if kind != "changed":
            raise SystemExit(f"cones: {point} is in one design only, which an ECO of cones cannot patch")
        scope, rest = point.split(":", 1)
        obj, pin = rest.rsplit("/", 1)
        if scope == "port":
            raise SystemExit(f"cones: output port {obj} changed, which the plan does not patch")
        if scope == "reg":
            if obj not in new_by_q or obj not in old_by_q:
                raise SystemExit(f"cones: no register drives {obj} in both netlists")
            new_inst, old_inst = new_by_q[obj], old_by_q[obj]
        else:
            new_inst = old_inst = obj
            if obj not in new.netlist.cells or obj not in old.netlist.cells:
                raise SystemExit(f"cones: no cell {obj} in both netlists")
        endpoints.append((old_inst, new_inst, pin))
    if not endpoints:
        raise SystemExit("cones: no changed endpoint")

    # Buffers in the cones stand for their input net.
    def through_buffers(net):
        while net in new.driver:
            name, _ = new.driver[net]
            cell_type, pins = new.netlist.cells[name]
            if not new.combinational(name) or not cell_type.startswith("sg13g2_buf_"):
                break
            net = pins["A"]
        return net

    cells = {}
    leaves = {}
    for _, new_inst, pin in endpoints:
        stack = [through_buffers(new.netlist.cells[new_inst][1][pin])]
        while stack:
            net = stack.pop()
            if re.match(r"\d+'[hb]", net):
                raise SystemExit(f"cones: constant {net} in a cone, which the plan does not tie")
            if net not in new.driver:
                if net not in new.netlist.inputs:
                    raise SystemExit(f"cones: {net} has no driver")
                leaves[net] = ("port", net, "")
                continue
            name, out_pin = new.driver[net]
            if not new.combinational(name):
                cell_type, pins = new.netlist.cells[name]
                q_net = pins.get("Q")
                if q_net in old_by_q and q_net == net:
                    leaves[net] = ("pin", old_by_q[q_net], out_pin)
                elif name in old.netlist.cells and old.netlist.cells[name][0] == cell_type:
                    leaves[net] = ("pin", name, out_pin)
                else:
                    raise SystemExit(f"cones: {name}/{out_pin} has no match in the release's netlist")
                continue
            if name in cells:
                continue
            cell_type, pins = new.netlist.cells[name]
            connections = {}
            for cell_pin, cell_net in pins.items():
                if new.direction(cell_type, cell_pin) == "input":
                    cell_net = through_buffers(cell_net)
                    stack.append(cell_net)
                connections[cell_pin] = cell_net
            cells[name] = (cell_type, connections)

    def cell_name(name):
        return args.prefix + re.sub(r"[^\w]", "_", name)

    def plan_net(net):
        if net in leaves:
            return "leaf:" + net
        return args.prefix + re.sub(r"[^\w]", "_", net)

    with open(args.plan, "w") as handle:
        handle.write("# Generated by flow/eco1/cones.py from the two synthesised netlists. Do not edit.\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cells):
            cell_type, connections = cells[name]
            pins = " ".join(f"{pin} {tcl_word(plan_net(net))}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{cell_name(name)} {cell_type} {{{pins}}}}}\n")
        handle.write("}\nset eco_leaves {\n")
        for net, (kind, inst, pin) in sorted(leaves.items()):
            handle.write(f"  {{{tcl_word('leaf:' + net)} {kind} {tcl_word(db_name(inst))} {tcl_word(pin)}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for old_inst, new_inst, pin in endpoints:
            net = through_buffers(new.netlist.cells[new_inst][1][pin])
            handle.write(f"  {{{tcl_word(db_name(old_inst))} {pin} {tcl_word(plan_net(net))}}}\n")
        handle.write("}\n")

    types = {}
    for cell_type, _ in cells.values():
        types[cell_type] = types.get(cell_type, 0) + 1
    dropped = sum(1 for name in set().union(*(new.cone(new.netlist.cells[n][1][p])[0] for _, n, p in endpoints))
                  if new.netlist.cells[name][0].startswith("sg13g2_buf_"))
    with open(args.report, "w") as handle:
        handle.write(f"endpoints {len(endpoints)}\ncells {len(cells)}\nbuffers_dropped {dropped}\n"
                     f"leaves {len(leaves)}\n")
        for cell_type in sorted(types):
            handle.write(f"cell_type {cell_type} {types[cell_type]}\n")
        for net, (kind, inst, pin) in sorted(leaves.items()):
            handle.write(f"leaf {net} {kind} {inst} {pin}\n")
        for old_inst, new_inst, pin in endpoints:
            handle.write(f"endpoint {old_inst}/{pin}\n")
    print(f"cones: {len(endpoints)} endpoints, {len(cells)} cells ({dropped} buffers dropped), {len(leaves)} leaves")


if __name__ == "__main__":
    main()
