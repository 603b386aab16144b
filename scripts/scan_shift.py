#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_MASTER = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PASS_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|CKINV)")

# The partition's sixteen segments and the row's nine chains.
LEVELS = {
    "opn_part": {
        "chains": [(f"scan_east_in[{k}]", f"scan_east_out[{k}]", "clk") for k in range(8)]
        + [(f"scan_west_in[{k}]", f"scan_west_out[{k}]", "clk") for k in range(8)],
    },
    "opn_row": {
        "chains": [(f"scan_in[{k}]", f"scan_out[{k}]", "clk") for k in range(8)]
        + [("scan_in[8]", "scan_out[8]", "reg_clk")],
    },
}


class CheckError(Exception):
    pass


# NETLIST
def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def tokenize_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # bit name -> direction
        self.port_order = []
        self.widths = {}      # vector name -> (msb, lsb)
        self.cells = []       # (master, name, {pin: [bits]})
        self.aliases = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top_level(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            base = 2 if constant.group(2) == "b" else 16
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        if expression.startswith("\\"):
            name = expression[1:].split()[0]
            rest = expression[1:][len(name):].strip()
        else:
            match = re.match(r"^([A-Za-z_][\w$]*)\s*(.*)$", expression)
            if not match:
                raise CheckError(f"{self.name}: cannot read net '{expression}'")
            name, rest = match.group(1), match.group(2).strip()
        if rest:
            select = re.match(r"^\[(\d+)(?::(\d+))?\]$", rest)
            if not select:
                raise CheckError(f"{self.name}: cannot read select '{expression}'")
            high = int(select.group(1))
            low = int(select.group(2)) if select.group(2) else high
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def resolve(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(tokenize_name(match.group(1)))
            body = match.group(3)
            for statement in split_top_level(body, ";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"^(input|output|inout|wire)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                if declaration:
                    kind = declaration.group(1)
                    for raw in declaration.group(5).split(","):
                        name = tokenize_name(raw)
                        if not name:
                            continue
                        if declaration.group(2):
                            msb, lsb = int(declaration.group(3)), int(declaration.group(4))
                            module.widths[name] = (msb, lsb)
                        if kind != "wire":
                            for bit in module.bits(name):
                                module.ports[bit] = kind
                                module.port_order.append(bit)
                    continue
                assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assign:
                    left, right = module.bits(assign.group(1)), module.bits(assign.group(2))
                    if len(left) != len(right):
                        raise CheckError(f"{module.name}: assign of unequal widths: {statement}")
                    for lhs, rhs in zip(left, right):
                        module.aliases[lhs] = rhs
                    continue
                cell = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if not cell:
                    raise CheckError(f"{module.name}: cannot read statement '{statement[:120]}'")
                pins = {}
                for connection in split_top_level(cell.group(3)):
                    connection = connection.strip()
                    if not connection:
                        continue
                    pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
                    if not pin:
                        raise CheckError(f"{module.name}: positional or unreadable connection '{connection[:80]}'")
                    pins[pin.group(1)] = module.bits(pin.group(2))
                module.cells.append((tokenize_name(cell.group(1)), tokenize_name(cell.group(2)), pins))
            modules[module.name] = module
    return modules


# CHAIN TRACE
class Tracer:
    def __init__(self, modules, synchronizers):
        self.modules = modules
        self.synchronizers = synchronizers
        self.sinks = {}
        self.outputs = {}
        self.cache = {}

    def sinks_of(self, module):
        if module.name not in self.sinks:
            table = {}
            for index, (master, name, pins) in enumerate(module.cells):
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        table.setdefault(module.resolve(bit), []).append((index, pin, position))
            self.sinks[module.name] = table
        return self.sinks[module.name]

    def pin_bit(self, module, index, pin, position=0):
        bits = module.cells[index][2].get(pin, [])
        return module.resolve(bits[position]) if position < len(bits) else None

    def scan_outputs(self, module):
        if module.name not in self.outputs:
            self.outputs[module.name] = {module.resolve(bit): bit for bit, direction in module.ports.items()
                                         if direction == "output" and is_scan_port(bit, "out")}
        return self.outputs[module.name]

    def step(self, module, net, depth):
        """Next stop on the chain from net: ('flop', cell), ('port', bit) or ('block', cell, pin, position)."""
        sinks = self.sinks_of(module).get(net, [])
        for index, pin, position in sinks:
            if pin == "SI" and SCAN_MASTER.match(module.cells[index][0]):
                return ("flop", index), 0
        if net in self.scan_outputs(module):
            return ("port", self.scan_outputs(module)[net]), 0
        for index, pin, position in sinks:
            master = module.cells[index][0]
            if master in self.modules:
                child = self.modules[master]
                port = self.child_port(child, pin, position)
                if child.ports.get(port) == "input" and is_scan_port(port, "in"):
                    return ("block", index, pin, position), 0
        if depth == 0:
            return None, 0
        for index, pin, position in sinks:
            master = module.cells[index][0]
            if pin != "A" or not PASS_MASTER.match(master):
                continue
            output = self.pin_bit(module, index, "Y")
            if output is None:
                continue
            found, inversions = self.step(module, output, depth - 1)
            if found is not None:
                return found, inversions + (1 if INVERTING.match(master) else 0)
        return None, 0

    def child_port(self, child, pin, position):
        width = child.widths.get(pin)
        if width is None:
            return pin
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return f"{pin}[{list(range(msb, lsb + step, step))[position]}]"

    def follow(self, module, start_bit):
        """Flops from an input port bit to the scan output port it reaches."""
        key = (module.name, start_bit)
        if key in self.cache:
            return self.cache[key]
        net = module.resolve(start_bit)
        flops, inversions, seen = [], 0, set()
        while True:
            # Hold repair can string dozens of buffers between two flops of a
            # chain, so the search passes up to 64 of them.
            found, extra = self.step(module, net, 64)
            inversions += extra
            if found is None:
                result = ("broken", flops, inversions, net)
                break
            if found[0] == "port":
                result = ("ok", flops, inversions, found[1])
                break
            if found[0] == "flop":
                index = found[1]
                if index in seen:
                    result = ("loop", flops, inversions, net)
                    break
                seen.add(index)
                master, name, pins = module.cells[index]
                flops.append((name, self.clock_of(module, index)))
                inversions += 1
                net = self.pin_bit(module, index, "QN")
                if net is None:
                    result = ("broken", flops, inversions, name)
                    break
                continue
            index, pin, position = found[1], found[2], found[3]
            master, name, pins = module.cells[index]
            child = self.modules[master]
            state, inner, inner_inversions, end = self.follow(child, self.child_port(child, pin, position))
            flops.extend((f"{name}/{flop}", clock) for flop, clock in inner)
            inversions += inner_inversions
            if state != "ok":
                result = (state, flops, inversions, f"{name}/{end}")
                break
            bits = self.child_bits(child, end)
            connected = pins.get(bits[0], [])
            if bits[1] >= len(connected):
                result = ("broken", flops, inversions, f"{name}/{end} unconnected")
                break
            net = module.resolve(connected[bits[1]])
        self.cache[key] = result
        return result

    def child_bits(self, child, port_bit):
        match = re.match(r"^(.*)\[(\d+)\]$", port_bit)
        if not match or match.group(1) not in child.widths:
            return port_bit, 0
        msb, lsb = child.widths[match.group(1)]
        step = -1 if msb >= lsb else 1
        return match.group(1), list(range(msb, lsb + step, step)).index(int(match.group(2)))

    def clock_of(self, module, index):
        """Port that the flop's clock comes from, through buffers and clock gates."""
        net = self.pin_bit(module, index, "CLK")
        for _ in range(64):
            if net is None:
                return "?"
            if module.ports.get(net) == "input":
                return net
            driver = None
            for cell, pin, position in self.sinks_of(module).get(net, []):
                if pin in ("Y", "GCLK"):
                    driver = cell
            if driver is None:
                return "?"
            master, name, pins = module.cells[driver]
            net = self.pin_bit(module, driver, "CLK" if "CLK" in pins else "A")
        return "?"


def is_scan_port(bit, direction):
    name = bit.split("[")[0]
    return name.startswith("scan_") and name.endswith(direction) and name not in ("scan_en", "scan_en_out")


def synchronizer_names(rtl_dir):
    names = set()
    for path in Path(rtl_dir).glob("*.sv"):
        for match in re.finditer(r"\bopn_(?:sync2|reset_sync)\s*(?:#\s*\(.*?\))?\s*(\w+)\s*\(", path.read_text(), re.S):
            names.add(match.group(1))
    return names


def is_synchronizer(flop, names):
    leaf = flop.split("/")[-1]
    return any(re.search(rf"(^|\.){re.escape(name)}\.(stage_q|sync_q)\b", leaf) for name in names)


# SIMULATION
def prepare_netlist(paths, out_path):
    # The platform's models cover the RVT cells; LVT and SLVT cells have the
    # same function, so the copy names them as RVT.
    text = "".join(Path(path).read_text() + "\n" for path in paths)
    text = re.sub(r"(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)

    # Flops behind a clock gate see the edge a delta later than the others
    # and would take the new value of their neighbour, so every scan flop
    # drives its output through a 1 ns delay.
    masters = sorted(set(re.findall(r"^\s*(SDF[HL]x\d+_ASAP7_75t_R)\s", text, re.M)))
    text = re.sub(r"^(\s*)(SDF[HL]x\d+_ASAP7_75t_R)(\s)", r"\1\2_delayed\3", text, flags=re.M)
    for master in masters:
        text += (f"module {master}_delayed (output QN, input D, input SE, input SI, input CLK);\n"
                 f"  wire q;\n"
                 f"  {master} u_flop (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                 f"  assign #1 QN = q;\n"
                 f"endmodule\n")
    out_path.write_text(text)


def run_simulation(level, netlists, bench, work, cycles, seed, timeout, command):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
    models = sorted((platform / "stdcell").glob("asap7sc7p5t_*.v")) + [platform / "stdcell/empty.v"]
    missing = [str(p) for p in models if not p.exists()]
    if missing or len(models) < 6:
        raise CheckError(f"cell models missing under {platform}/stdcell")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{level}_netlist.v"
    prepare_netlist(netlists, netlist)
    sources = [str(p) for p in models] + [str(ROOT / "rtl/models/fakeram_256x64.sv"), str(netlist), str(bench)]
    top = f"{level}_scan_tb"
    trace = work / "shift.txt"

    # A simulator other than Verilator comes as a command that takes the
    # top, the cycles, the seed and the files, and prints the trace.
    if command:
        with open(trace, "w") as handle:
            status = subprocess.run([command, top, str(cycles), str(seed)] + sources,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        if status.returncode != 0:
            raise CheckError(f"simulation failed, see {trace}")
        return trace

    build = work / "obj"
    compile_command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-O1",
                       "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "--top-module", top, f"-GCYCLES={cycles}", f"-GSEED={seed}",
                       "--Mdir", str(build), "-o", "sim"] + sources
    log = work / "verilator.log"
    with open(log, "w") as handle:
        status = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if status.returncode != 0:
        raise CheckError(f"compile failed, see {log}")
    with open(trace, "w") as handle:
        status = subprocess.run([str(build / "sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if status.returncode != 0:
        raise CheckError(f"simulation failed, see {trace}")
    return trace


def read_trace(trace, chains):
    """Per chain the bits driven and the bits seen, one per shift cycle."""
    driven = {k: [] for k in range(chains)}
    seen = {k: [] for k in range(chains)}
    lines = 0
    for line in trace.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "SHIFT":
            continue
        if len(fields) != 4:
            raise CheckError(f"unreadable line '{line}'")
        chain = int(fields[1])
        if chain not in driven:
            raise CheckError(f"chain {chain} out of range in '{line}'")
        driven[chain].append(fields[2])
        seen[chain].append(fields[3])
        lines += 1
    if lines == 0:
        raise CheckError(f"no shift lines in {trace}")
    return {k: "".join(v) for k, v in driven.items()}, {k: "".join(v) for k, v in seen.items()}


def measured_delay(driven, seen, window):
    """Smallest delay at which the output repeats the input, and whether inverted.

    Outputs are unknown (x) or random until the pattern arrives, and must
    match it bit for bit after that."""
    flipped = driven.translate(str.maketrans("01", "10"))
    for delay in range(1, len(seen) - window + 1):
        if seen[delay:] == driven[:len(seen) - delay]:
            return delay, False
        if seen[delay:] == flipped[:len(seen) - delay]:
            return delay, True
    return None, None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, with the partition's first for the row")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--simulator", default="", help="command that runs the bench instead of Verilator")
    args = parser.parse_args()

    work = Path(args.work) / args.level
    bench = ROOT / f"tests/scan/{args.level}_scan_tb.sv"
    failures = []
    try:
        for path in args.netlist + [str(bench)]:
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        modules = read_netlists(args.netlist)
        if args.level not in modules:
            raise CheckError(f"no module {args.level} in {' '.join(args.netlist)}")
        top = modules[args.level]
        if args.level == "opn_row" and not any(master == "opn_part" for master, _, _ in top.cells):
            raise CheckError("the row netlist has no opn_part instance")
        if args.level == "opn_row" and "opn_part" not in modules:
            raise CheckError("the partition's netlist must be given before the row's")
        tracer = Tracer(modules, synchronizer_names(ROOT / "rtl"))
        names = tracer.synchronizers

        # Structure: each chain from its input to its own output on one clock,
        # with no synchronizer, and every scan flop on exactly one chain.
        chains = LEVELS[args.level]["chains"]
        lengths = []
        on_chains = set()
        for index, (start, end, clock) in enumerate(chains):
            state, flops, inversions, reached = tracer.follow(top, start)
            clocks = sorted({c.split("/")[-1] for _, c in flops})
            synchronizers = [f for f, _ in flops if is_synchronizer(f, names)]
            problems = []
            if state != "ok":
                problems.append(f"{state} at {reached}")
            elif reached != end:
                problems.append(f"reaches {reached}")
            if not flops:
                problems.append("no flops")
            if clocks != [clock]:
                problems.append(f"clocks {clocks}")
            if synchronizers:
                problems.append(f"synchronizers {synchronizers[:3]}")
            if inversions % 2:
                problems.append("odd inversions")
            duplicate = on_chains & {f for f, _ in flops}
            if duplicate:
                problems.append(f"{len(duplicate)} flops on another chain")
            on_chains |= {f for f, _ in flops}
            print(f"chain {index} {start} -> {end}: {len(flops)} flops, clocks {clocks}, {inversions} inversions"
                  + (f"  FAIL {'; '.join(problems)}" if problems else ""))
            if problems:
                failures.append(f"chain {index}: {'; '.join(problems)}")
            lengths.append(len(flops))

        all_scan = count_scan_flops(modules, top)
        print(f"scan flops in the netlist {all_scan}, on chains {len(on_chains)}")
        if len(on_chains) != all_scan:
            failures.append(f"{all_scan - len(on_chains)} scan flops on no chain")

        # Shift: a random pattern through every chain, on its own clock only.
        window = 128
        cycles = max(lengths) + 2 * window
        trace = run_simulation(args.level, args.netlist, bench, work, cycles, args.seed, args.timeout, args.simulator)
        driven, seen = read_trace(trace, len(chains))
        for index, (start, end, clock) in enumerate(chains):
            if len(driven[index]) != cycles:
                failures.append(f"chain {index}: {len(driven[index])} shift cycles recorded, {cycles} expected")
                continue
            delay, inverted = measured_delay(driven[index], seen[index], window)
            verdict = "ok"
            if delay is None:
                verdict = "FAIL pattern never arrives"
            elif delay != lengths[index]:
                verdict = f"FAIL {delay} cycles against {lengths[index]} flops"
            elif inverted:
                verdict = "FAIL arrives inverted"
            print(f"shift {index} {start} -> {end} on {clock}: {delay} cycles, "
                  f"{'inverted' if inverted else 'true'}: {verdict}")
            if verdict != "ok":
                failures.append(f"chain {index}: {verdict[5:]}")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan_shift {args.level}: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"FAIL scan_shift {args.level}: {len(failures)} problems")
        return 1
    print(f"PASS scan_shift {args.level}: {len(chains)} chains, {sum(lengths)} flops")
    return 0


def count_scan_flops(modules, module):
    total = 0
    for master, name, pins in module.cells:
        if SCAN_MASTER.match(master):
            total += 1
        elif master in modules:
            total += count_scan_flops(modules, modules[master])
    return total


if __name__ == "__main__":
    sys.exit(main())
