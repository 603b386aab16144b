"""Count a block's hold-fix cells by the cause of the path they pad.

A hold-fix cell is a placed instance whose name begins with 'hold': the
repair's buffers and the input pads of the clock-tree stage. Each is traced
forward through other hold-fix cells to the pins it ends on, and back
through hold-fix cells and port buffers to its source:

  scan       it ends on a flop's scan input and its source is a flop
  input      the startpoints of its fan-in are input ports alone,
             counted by the first port class among them
  internal   its fan-in starts at a register, with or without ports

The result is a table on stdout and, with --csv, one line per cause. An
instance named 'hold' that is no buffer or delay cell, a pin whose direction
the LEFs do not give, or a block without any hold-fix cell fails.
"""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_data import ReadError, statements  # noqa: E402

HOLD_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_INPUT = "SI"
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")
REGISTER = "register"
PASS_THROUGH = ("hold", "input", "port_buffer")

# Input ports by class, first match wins.
INPUT_CLASSES = [
    ("inj_data", r"^inj_data"),
    ("inj_valid", r"^inj_valid"),
    ("north/south link flits", r"^[ns]link_in_flit"),
    ("north/south link valids and credits", r"^[ns]link_(in_valid|out_credit)"),
    ("east/west link flits", r"^[ew]link_in_flit"),
    ("east/west link valids and credits", r"^[ew]link_(in_valid|out_credit)"),
    ("configuration and status chains", r"^(cfg|stat)_in"),
    ("scan chain inputs", r"^scan_(east|west)_in"),
    ("eject readies", r"^ej_ready"),
]


def pin_directions(lef_paths):
    """{(macro, pin): direction} of every macro pin in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_block(def_path):
    """Masters of the components and the connections of each signal net."""
    masters = {}
    for statement in statements(def_path, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ReadError(f"{def_path}: cannot read component '{statement[:100]}'")
        masters[match.group(1)] = match.group(2)
    nets = {}
    for statement in statements(def_path, "NETS"):
        match = re.match(r"^-\s+(\S+)\s*(.*)$", statement)
        if not match:
            raise ReadError(f"{def_path}: cannot read net '{statement[:100]}'")
        head = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return masters, nets


def classify(def_path, lef_paths):
    masters, nets = read_block(def_path)
    directions = pin_directions(lef_paths)
    driver, sinks, input_net, output_net = {}, {}, {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                raise ReadError(f"{def_path}: net {net} names unknown component {inst}")
            direction = directions.get((master, pin))
            if direction is None:
                raise ReadError(f"no direction for pin {pin} of {master} in the LEFs")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                output_net[inst] = net
            else:
                sinks.setdefault(net, []).append((inst, pin))
                if pin == "A":
                    input_net[inst] = net
        # A port drives its net when no cell output does: it is an input.
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if ports and net not in driver:
            driver[net] = ("PIN", ports[0])
    holds = [inst for inst in masters if inst.startswith("hold")]
    if not holds:
        raise ReadError(f"{def_path}: no hold-fix cell (no instance named hold*)")
    for inst in holds:
        if not HOLD_CELL.match(masters[inst]):
            raise ReadError(f"{def_path}: {inst} is a {masters[inst]}, not a buffer or delay cell")
        if inst not in input_net or inst not in output_net:
            raise ReadError(f"{def_path}: {inst} is not connected as a buffer")

    input_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and directions.get((masters[inst], pin)) != "OUTPUT":
                input_nets.setdefault(inst, []).append(net)

    def sequential(inst):
        return masters[inst].startswith(SEQUENTIAL)

    # Input-port classes, and REGISTER for a register, among the startpoints
    # of each net's combinational fan-in.
    cone_memo = {}

    def cone_classes(net):
        if net in cone_memo:
            return cone_memo[net]
        cone_memo[net] = set()
        found = set()
        todo, seen = [net], {net}
        while todo:
            current = todo.pop()
            if current in cone_memo and current != net:
                found |= cone_memo[current]
                continue
            source = driver.get(current)
            if source is None:
                continue
            if source[0] == "PIN":
                found.add(next((label for label, pattern in INPUT_CLASSES if re.match(pattern, source[1])),
                               "other inputs"))
                continue
            if sequential(source[0]):
                found.add(REGISTER)
                continue
            for upstream in input_nets.get(source[0], []):
                if upstream not in seen:
                    seen.add(upstream)
                    todo.append(upstream)
        cone_memo[net] = found
        return found

    def source(inst):
        """The first cell ahead of a hold-fix cell that is neither one nor a port buffer."""
        seen = set()
        while True:
            found = driver.get(input_net[inst])
            if found is None or found[0] == "PIN":
                return found
            if not found[0].startswith(PASS_THROUGH) or found[0] in seen or found[0] not in input_net:
                return found
            seen.add(found[0])
            inst = found[0]

    def endpoints(inst):
        found, todo, seen = [], [inst], set()
        while todo:
            current = todo.pop()
            for sink, pin in sinks.get(output_net[current], []):
                if sink.startswith("hold") and sink not in seen:
                    seen.add(sink)
                    todo.append(sink)
                else:
                    found.append((sink, pin))
        return found

    causes = Counter()
    masters_by_cause = {}
    for inst in holds:
        ahead = source(inst)
        ends = endpoints(inst)
        classes = cone_classes(input_net[inst])
        if ahead and ahead[0] != "PIN" and masters[ahead[0]].startswith(("SDF", "DFF")) and \
                any(pin == SCAN_INPUT for _, pin in ends):
            cause = "scan"
        elif classes - {REGISTER}:
            ports = classes - {REGISTER}
            label = next(label for label, _ in INPUT_CLASSES + [("other inputs", "")] if label in ports)
            cause = ("internal, also from input: " if REGISTER in classes else "input: ") + label
        else:
            cause = "internal"
        causes[cause] += 1
        masters_by_cause.setdefault(cause, Counter())[masters[inst]] += 1
    return len(masters), causes, masters_by_cause


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--csv", help="write cause,cells here")
    parser.add_argument("--max", type=int, help="fail above this many hold-fix cells")
    args = parser.parse_args()
    try:
        total, causes, masters_by_cause = classify(args.def_path, args.lef)
    except (ReadError, OSError) as error:
        print(f"hold causes: FAIL: {error}")
        return 1
    holds = sum(causes.values())
    print(f"hold-fix cells: {holds} of {total} components ({args.def_path})")
    groups = Counter(cause.split(":")[0].split(",")[0] for cause in causes.elements())
    for group in ("scan", "input", "internal"):
        print(f"  {group:50s} {groups[group]:6d}")
    order = sorted(causes, key=lambda cause: ({"scan": 0, "input": 1, "internal": 2}[cause.split(":")[0].split(",")[0]],
                                               cause))
    for cause in order:
        kinds = ", ".join(f"{count} {master}" for master, count in masters_by_cause[cause].most_common())
        print(f"    {cause:48s} {causes[cause]:6d}   {kinds}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cause", "cells"])
            for cause in order:
                writer.writerow([cause, causes[cause]])
            writer.writerow(["total", holds])
    if args.max is not None and holds > args.max:
        print(f"hold causes: FAIL: {holds} hold-fix cells, more than {args.max}")
        return 1
    print(f"hold causes: PASS" + (f": {holds} hold-fix cells, at most {args.max}" if args.max is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
