import re

# PARSING
# Flat gate netlists as Yosys and OpenROAD write them: one module, single-bit
# connections, escaped names.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[hbd][0-9a-fA-FxXzZ]+|[(),.;{}\[\]:]")


def bit_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        self.cells = {}      # name -> (type, {pin: net})
        self.inputs = []
        self.outputs = []
        self.assigns = []    # (lhs, rhs)
        text = open(path).read()
        found = re.search(rf"module\s+{top}\s*\(", text)
        if not found:
            raise SystemExit(f"netlist: no module {top} in {path}")
        start = found.start()
        end = text.index("endmodule", start)
        body = re.sub(r"\(\*.*?\*\)", "", text[start:end], flags=re.S)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self._ports(head, statement)
            elif head in ("wire", "reg", "inout"):
                continue
            elif head == "assign":
                lhs, rhs = statement[len("assign"):].split("=", 1)
                self.assigns.append((bit_name(lhs), bit_name(rhs)))
            else:
                self._cell(statement)

    def _ports(self, kind, statement):
        rest = statement[len(kind):].strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        names = (width.group(3) if width else rest).split(",")
        for name in names:
            name = bit_name(name)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def _cell(self, statement):
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            raise SystemExit(f"netlist: cannot read statement: {statement[:120]}")
        cell_type, name, pins = found.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, flags=re.S):
            if pin.group(2):
                connections[pin.group(1)] = bit_name(pin.group(2))
        self.cells[bit_name(name)] = (cell_type, connections)
