#!/usr/bin/env python3
"""Gate netlist reader and exhaustive evaluation of combinational cones."""
import gzip
import re
from pathlib import Path

# LIBERTY FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|1|0)")


def parse_function(text):
    """Liberty function string to a nested tuple expression."""
    tokens = [t for t in TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!",):
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def read_liberty_functions(paths):
    """cell: {output pin: expression, '_inputs': [...], '_outputs': [...]} over every file."""
    cells = {}
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    direction_line = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    function_line = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"_inputs": [], "_outputs": []})
                    pin = None
                    continue
                match = pin_line.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = direction_line.match(line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["_inputs"]:
                        cell["_inputs"].append(pin)
                    elif match.group(1) == "output" and pin not in cell["_outputs"]:
                        cell["_outputs"].append(pin)
                    continue
                match = function_line.match(line)
                if match and pin is not None:
                    cell[pin] = parse_function(match.group(1))
    return cells


def platform_liberty(platform_dir, corner="TT"):
    folder = Path(platform_dir) / "lib" / "NLDM"
    paths = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            paths.extend(found[:1])
    if not paths:
        raise FileNotFoundError(f"no Liberty files under {folder}")
    return paths


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, module):
        text = Path(path).read_text()
        start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
        if not start:
            raise ValueError(f"{path}: no module {module}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        self.cells = {}         # instance: (master, {pin: net})
        self.driver = {}        # net: (instance, pin)
        self.loads = {}         # net: [(instance, pin)]
        statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
        for chunk in body.split(";\n"):
            chunk = chunk.strip()
            if not chunk or chunk.startswith(("input", "output", "wire", "assign", "inout", "(")):
                continue
            match = statement.match(chunk + ");" if not chunk.endswith(")") else chunk + ";")
            if not match:
                continue
            master, instance, ports = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)", ports):
                if pin.group(2):
                    pins[pin.group(1)] = clean(pin.group(2))
            self.cells[instance] = (master, pins)
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            self.inputs |= {clean(name) for name in match.group(1).split(",")}
        self.assigns = {}
        for match in re.finditer(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.assigns[clean(match.group(1))] = clean(match.group(2))

    def index(self, library):
        self.library = library
        for instance, (master, pins) in self.cells.items():
            outputs = library.get(master, {}).get("_outputs", [])
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def register(self, prefix):
        """The flop whose name begins with prefix and a '$' or ends there."""
        found = [name for name in self.cells if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            raise KeyError(f"register {prefix}: {len(found)} matches")
        return found[0]


# EVALUATION
class Cone:
    """Exhaustive truth tables over named leaf nets, as Python integers."""

    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.leaves = list(leaves)
        self.size = 1 << len(self.leaves)
        self.mask = (1 << self.size) - 1
        self.values = {}
        for position, net in enumerate(self.leaves):
            pattern = 0
            block = 1 << position
            for start in range(0, self.size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            self.values[net] = pattern

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.mask if tree[1] else 0
        if kind == "not":
            return self.mask & ~self.evaluate(tree[1], inputs)
        left = self.evaluate(tree[1], inputs)
        right = self.evaluate(tree[2], inputs)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def value(self, net, depth=0):
        """Truth table of a net, or None where it reaches beyond the leaves."""
        if net in self.values:
            return self.values[net]
        if depth > 60:
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            self.values[net] = None
            return None
        instance, pin = driver
        master, pins = self.netlist.cells[instance]
        cell = self.netlist.library.get(master, {})
        if pin not in cell:
            self.values[net] = None
            return None
        if master.startswith("TIEHI"):
            self.values[net] = self.mask
            return self.mask
        if master.startswith("TIELO"):
            self.values[net] = 0
            return 0
        inputs = {}
        for name in cell["_inputs"]:
            if name not in pins:
                self.values[net] = None
                return None
            value = self.value(pins[name], depth + 1)
            if value is None:
                self.values[net] = None
                return None
            inputs[name] = value
        result = self.evaluate(cell[pin], inputs)
        self.values[net] = result
        return result

    def table(self, function):
        """Truth table of a Python function of the leaves' values (dict name: bit)."""
        result = 0
        for row in range(self.size):
            bits = {net: (row >> position) & 1 for position, net in enumerate(self.leaves)}
            if function(bits):
                result |= 1 << row
        return result


def fanin(netlist, net, stop, limit=4000):
    """Nets in the combinational fan-in of net, stopping at nets in stop and at flops."""
    seen = set()
    work = [net]
    while work and len(seen) < limit:
        current = work.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in stop:
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        instance, _ = driver
        master, pins = netlist.cells[instance]
        if "D" in pins and "CLK" in pins:
            continue
        for pin, input_net in pins.items():
            if pin in netlist.library.get(master, {}).get("_inputs", []):
                work.append(input_net)
    return seen
