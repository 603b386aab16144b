#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_data import PHYSICAL_ONLY, STD_CELL, ReadError, components, netlist_masters  # noqa: E402

MACROS = {"fakeram_256x64", "opn_part"}


def count(path):
    """Standard cells by threshold voltage, taps, fill and decap left out."""
    if path.endswith(".def") or path.endswith(".def.gz"):
        masters = [master for _, master, _, _, _ in components(path)]
    else:
        masters = netlist_masters(path)
    if not masters:
        raise ReadError(f"{path}: no instances")
    flavours = Counter()
    blocks = Counter()
    for master in masters:
        if master in MACROS:
            blocks[master] += 1
            continue
        match = STD_CELL.match(master)
        if not match:
            raise ReadError(f"{path}: unknown master {master}")
        if PHYSICAL_ONLY.match(match.group(1)):
            continue
        flavours[match.group(2)] += 1
    return flavours, blocks


def line(name, flavours, limit):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 100.0
    verdict = "PASS" if total and share <= limit else "FAIL"
    print(f"{verdict} {name}: {total} cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}, "
          f"SLVT share {share:.1f}% (limit {limit:.0f}%)")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="partition DEF or netlist")
    parser.add_argument("--row", help="row DEF or netlist; without it only the partition is counted")
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    try:
        for path in [args.part] + ([args.row] if args.row else []):
            if not Path(path).is_file():
                raise ReadError(f"missing {path}")
        part, _ = count(args.part)
        ok = line("opn_part", part, args.limit)
        if args.row:
            top, blocks = count(args.row)
            copies = blocks["opn_part"]
            if copies != 8:
                raise ReadError(f"{args.row}: {copies} opn_part instances, expected 8")
            ok = line("opn_row own cells", top, args.limit) and ok
            row = Counter()
            for flavour in ("R", "L", "SL"):
                row[flavour] = copies * part[flavour] + top[flavour]
            ok = line(f"opn_row with {copies} partitions", row, args.limit) and ok
    except (ReadError, OSError) as error:
        print(f"FAIL vt_share: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
