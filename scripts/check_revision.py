#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_data import PHYSICAL_ONLY, STD_CELL, ReadError, header, statements  # noqa: E402
from pin_order import edge_of, pins, require_whole  # noqa: E402

# LIMITS
AXI_PATTERNS = ("s_axis_*", "m_axis_*")
AXI_PINS = 2 * (128 + 16 + 3)             # tdata, tkeep, tlast, tvalid and tready each way
NORTH_REACH = 60.0                        # um from the west end
PARTITION = "opn_part"
SRAM = re.compile(r"^fakeram_")


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# DEF CONTENTS
def placements(path):
    """name: (kind, master, status, x, y, orientation) of every component."""
    found = {}
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not match:
            raise ReadError(f"{path}: cannot read component '{statement[:100]}'")
        name, master, rest = match.groups()
        if STD_CELL.match(master):
            kind = "physical" if PHYSICAL_ONLY.match(master) else "cell"
        elif master == PARTITION:
            kind = "partition"
        elif SRAM.match(master):
            kind = "sram"
        else:
            raise ReadError(f"{path}: unknown master {master} of {name}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if place:
            found[name] = (kind, master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            found[name] = (kind, master, "UNPLACED", None, None, None)
    if not found:
        raise ReadError(f"{path}: no components")
    return found


def is_axi(name):
    return any(fnmatch(name, pattern) for pattern in AXI_PATTERNS)


# CHECKS
def check_axi_pins(base_pins, revision_pins, die, units):
    base_axi = [name for name in base_pins if is_axi(name)]
    axi = [name for name in revision_pins if is_axi(name)]
    if not axi:
        return report(False, "axi pins", "no s_axis_* or m_axis_* pin in the revision")
    reach = die[0] + round(NORTH_REACH * units)
    faults = []
    for name in axi:
        pin = revision_pins[name]
        if not pin.shapes:
            faults.append(f"{name} has no shape")
            continue
        x0, y0, x1, y1 = pin.box()
        try:
            edge = edge_of(pin, die)
        except ReadError as error:
            edge = str(error)
        if edge != "north" or x0 < die[0] or x1 > reach:
            faults.append(f"{name} ({edge}, x {x0 / units:.3f} to {x1 / units:.3f} um)")
    east = max(revision_pins[name].box()[2] for name in axi if revision_pins[name].shapes)
    ok = not faults and len(axi) == AXI_PINS and len(base_axi) == AXI_PINS
    detail = (f"{len(axi) - len(faults)} of {len(axi)} on the north edge with the whole shape within "
              f"{NORTH_REACH:.0f} um of the west end, east-most edge at {(east - die[0]) / units:.3f} um "
              f"(expected {AXI_PINS}, base has {len(base_axi)})")
    if faults:
        detail += f"; outside: {sample(faults, 3)}"
    return report(ok, "axi pins", detail)


def check_blocks(base, revision):
    names = {name for name, place in base.items() if place[0] in ("partition", "sram")}
    revision_names = {name for name, place in revision.items() if place[0] in ("partition", "sram")}
    partitions = sum(1 for name in names if base[name][0] == "partition")
    srams = len(names) - partitions
    changed = [name for name in names & revision_names
               if (base[name][1],) + base[name][3:] != (revision[name][1],) + revision[name][3:]]
    unplaced = [name for name in names if base[name][3] is None]
    differ = changed + sorted(names ^ revision_names) + unplaced
    detail = f"{partitions} partitions in the same place and orientation"
    if srams:
        detail = f"{partitions} partitions and {srams} SRAM macros of the top in the same place and orientation"
    if not partitions:
        detail = f"no {PARTITION} instance in the base"
    if differ:
        detail += f"; differ: {sample(differ)}"
    return report(partitions > 0 and not differ, "blocks", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base DEF of the row")
    parser.add_argument("--revision", required=True, help="routed revision DEF of the row")
    args = parser.parse_args()

    try:
        for path in (args.base, args.revision):
            if not Path(path).is_file():
                raise ReadError(f"missing {path}")
            require_whole(path)
        base_header = header(args.base)
        revision_header = header(args.revision)
        units, die, _ = revision_header
        if base_header[0] != units:
            raise ReadError(f"DEF units differ, {base_header[0]} and {units}")
        base_pins = pins(args.base)
        revision_pins = pins(args.revision)
        base = placements(args.base)
        revision = placements(args.revision)

        print(f"INFO base {args.base}, revision {args.revision}")
        results = [
            check_axi_pins(base_pins, revision_pins, die, units),
            check_blocks(base, revision),
        ]
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL revision: {error}")
        return 1
    return 0 if all(results) else 1

if __name__ == "__main__":
    sys.exit(main())
