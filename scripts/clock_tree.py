#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# LIMITS
PIN_SPREAD_PS = 5.0
TOP_OFFSET_PS = 5.0
MAX_TRANSITION_PS = 60.0
PIN_TRANSITION_SPREAD_PS = 10.0
MAX_SKEW_PS = 100.0
STABILITY_PS = 2.0
CORNERS = ("ss", "ff")

TREE_LINE = re.compile(r"^(partition|cell) (\S+) pin (\S+) arrival (-?[\d.]+) transition (-?[\d.]+)$")
GROUP_LINE = re.compile(r"^clk (top registers|partition \d registers|partition \d SRAMs): (\d+) pins, "
                        r"(-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+) ps$")
ALL_LINE = re.compile(r"^clk (\d+) pins: earliest (-?[\d.]+) ps at \S+, latest (-?[\d.]+) ps at \S+, mean (-?[\d.]+) ps$")
OTHER_CLOCK = re.compile(r"^(?!clk )\S+ ")


class ReadError(Exception):
    pass


def read_tree(path):
    if not path.is_file():
        raise ReadError(f"missing {path}")
    pins = {}
    cells = {}
    for line in path.read_text().splitlines():
        match = TREE_LINE.match(line.strip())
        if not match:
            raise ReadError(f"{path}: cannot read '{line}'")
        kind, owner, pin, arrival, transition = match.groups()
        target = pins if kind == "partition" else cells
        target.setdefault(owner, []).append((pin, float(arrival), float(transition)))
    if len(pins) != 8:
        raise ReadError(f"{path}: {len(pins)} partitions, expected 8")
    if not cells:
        raise ReadError(f"{path}: no cells of the top's tree")
    return pins, cells


def read_skew(path):
    if not path.is_file():
        raise ReadError(f"missing {path}")
    groups = {}
    whole = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = GROUP_LINE.match(line)
        if match:
            name, count, low, high, mean = match.groups()
            groups[name] = (int(count), float(low), float(high), float(mean))
            continue
        match = ALL_LINE.match(line)
        if match:
            count, low, high, mean = match.groups()
            whole = (int(count), float(low), float(high), float(mean))
            continue
        if OTHER_CLOCK.match(line):
            continue
        raise ReadError(f"{path}: cannot read '{line}'")
    if "top registers" not in groups or whole is None:
        raise ReadError(f"{path}: no top registers or no total line")
    partitions = [groups.get(f"partition {k} registers") for k in range(8)]
    if None in partitions:
        raise ReadError(f"{path}: registers of {partitions.count(None)} partitions missing")
    count = sum(group[0] for group in partitions)
    partition_mean = sum(group[0] * group[3] for group in partitions) / count
    return groups["top registers"][3], partition_mean, whole


def figures(folder, corner):
    pins, cells = read_tree(folder / f"func_{corner}_tree.rpt")
    top_mean, partition_mean, whole = read_skew(folder / f"func_{corner}_skew.rpt")
    pin_arrival = {name: sum(item[1] for item in loads) / len(loads) for name, loads in pins.items()}
    pin_transition = {name: max(item[2] for item in loads) for name, loads in pins.items()}
    cell_transition = {name: max(item[2] for item in loads) for name, loads in cells.items()}
    return {
        "pin_arrival": pin_arrival,
        "pin_transition": pin_transition,
        "cell_transition": cell_transition,
        "top_mean": top_mean,
        "partition_mean": partition_mean,
        "skew": whole[2] - whole[1],
    }


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


def check(folder, reference):
    ok = True
    for corner in CORNERS:
        data = figures(folder, corner)
        arrivals = data["pin_arrival"]
        early = min(arrivals, key=arrivals.get)
        late = max(arrivals, key=arrivals.get)
        spread = arrivals[late] - arrivals[early]
        ok &= report(spread <= PIN_SPREAD_PS, f"tree {corner} partition pins",
                     f"{arrivals[early]:.1f} ps ({early}) to {arrivals[late]:.1f} ps ({late}), "
                     f"spread {spread:.1f} ps, at most {PIN_SPREAD_PS:.0f}")
        offset = data["top_mean"] - data["partition_mean"]
        ok &= report(abs(offset) <= TOP_OFFSET_PS, f"tree {corner} top registers",
                     f"mean {data['top_mean']:.1f} ps against the partitions' registers' {data['partition_mean']:.1f} ps, "
                     f"{offset:+.1f} ps, within {TOP_OFFSET_PS:.0f}")
        ok &= report(data["skew"] <= MAX_SKEW_PS, f"tree {corner} skew",
                     f"{data['skew']:.1f} ps, at most {MAX_SKEW_PS:.0f}")
        if corner == "ss":
            transitions = {**data["pin_transition"], **data["cell_transition"]}
            worst = max(transitions, key=transitions.get)
            ok &= report(transitions[worst] <= MAX_TRANSITION_PS, "tree ss transition",
                         f"worst {transitions[worst]:.1f} ps at {worst}, at most {MAX_TRANSITION_PS:.0f}")
            pin_values = data["pin_transition"].values()
            pin_spread = max(pin_values) - min(pin_values)
            ok &= report(pin_spread <= PIN_TRANSITION_SPREAD_PS, "tree ss partition pin transitions",
                         f"{min(pin_values):.1f} to {max(pin_values):.1f} ps, spread {pin_spread:.1f} ps, "
                         f"at most {PIN_TRANSITION_SPREAD_PS:.0f}")
        print(f"INFO tree {corner} insertion to the partitions' registers: mean {data['partition_mean']:.1f} ps")
        if reference is not None:
            other = figures(reference, corner)
            moves = {name: arrivals[name] - other["pin_arrival"].get(name, float("nan")) for name in arrivals}
            moves["top registers"] = data["top_mean"] - other["top_mean"]
            worst = max(moves, key=lambda name: abs(moves[name]))
            ok &= report(abs(moves[worst]) <= STABILITY_PS, f"tree {corner} against {reference}",
                         f"largest move {moves[worst]:+.1f} ps ({worst}), at most {STABILITY_PS:.0f}; "
                         + ", ".join(f"{name} {move:+.1f}" for name, move in sorted(moves.items())))
    return ok


def main():
    parser = argparse.ArgumentParser(description="Balance and transitions of the row's top clock tree.")
    parser.add_argument("folder", type=Path, help="folder of the flat timing reports")
    parser.add_argument("--reference", type=Path, help="flat timing reports of another build to compare with")
    args = parser.parse_args()
    try:
        ok = check(args.folder, args.reference)
    except ReadError as error:
        print(f"FAIL tree: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
