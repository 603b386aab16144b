#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_data import PHYSICAL_ONLY, ReadError, components, header, macro_sizes  # noqa: E402

# LIMITS
TARGET_UTILIZATION = 52.0
# The floorplan sizes the outline for the routed cells with a growth factor
# that has varied by about 5% between builds (1.5 points), and rounds it to
# whole rows and width steps (0.3 points).
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL = 12.0
TARGET_ASPECT = 12.0
# "About 12:1" is read as within 10%.
ASPECT_TOLERANCE = 0.10

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEF = PLATFORM / "lef/fakeram_256x64.lef"


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


# PARTITION
def partition(def_path, sizes):
    units, die, rows = header(def_path)
    if not rows:
        raise ReadError(f"{def_path}: no rows")
    core_x0 = min(x for x, y, count, _, step, _ in rows)
    core_y0 = min(y for x, y, count, _, step, _ in rows)
    core_x1 = max(x + count * step for x, y, count, _, step, _ in rows)
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1] * units
    core_y1 = max(y for x, y, count, _, step, _ in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    # Cells, taps and macros over the core; fill and decap are left out.
    used = 0.0
    for name, master, status, x, y in components(def_path):
        if PHYSICAL_ONLY.match(master) and not master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            raise ReadError(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    ok = report(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "partition utilization",
                f"{utilization:.1f}% ({used:.0f} of {core_area:.0f} um2), target {TARGET_UTILIZATION:.0f}% "
                f"+-{UTILIZATION_TOLERANCE:.0f}")
    return ok


# ROW
def row(def_path, sizes):
    units, die, rows = header(def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if "opn_part" not in sizes:
        raise ReadError("no LEF size for opn_part")
    part_width, part_height = sizes["opn_part"]
    placed = sorted((x / units, name) for name, master, status, x, y in components(def_path) if master == "opn_part"
                    and x is not None)
    unplaced = [name for name, master, status, x, y in components(def_path) if master == "opn_part" and x is None]
    ok = report(len(placed) == 8 and not unplaced, "partitions", f"{len(placed)} placed, {len(unplaced)} unplaced")

    # Channels between neighbours; the orientation keeps the LEF's width.
    worst = 0.0
    for (west_x, west), (east_x, east) in zip(placed, placed[1:]):
        gap = east_x - (west_x + part_width)
        worst = max(worst, gap)
        ok = report(0.0 < gap <= MAX_CHANNEL, "channel", f"{west} to {east}: {gap:.3f} um (at most {MAX_CHANNEL:.0f})") and ok
    if placed:
        print(f"INFO west region {placed[0][0]:.3f} um, east region {width - placed[-1][0] - part_width:.3f} um, "
              f"widest channel {worst:.3f} um")
    ok = report(abs(part_height - height) < 1e-3, "partition height", f"{part_height:.3f} um in a strip {height:.3f} um high") and ok
    aspect = width / height
    ok = report(abs(aspect / TARGET_ASPECT - 1.0) <= ASPECT_TOLERANCE, "strip aspect",
                f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1 (about {TARGET_ASPECT:.0f}:1, +-{100 * ASPECT_TOLERANCE:.0f}%)") and ok
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", help="partition DEF")
    parser.add_argument("--row", help="row DEF")
    parser.add_argument("--part-lef", help="partition LEF, needed with --row")
    args = parser.parse_args()

    try:
        if not args.part and not args.row:
            raise ReadError("neither --part nor --row given")
        lefs = CELL_LEFS + [SRAM_LEF] + ([Path(args.part_lef)] if args.part_lef else [])
        levels = [Path(path) for path in (args.part, args.row) if path]
        for path in levels + lefs:
            if not path.is_file():
                raise ReadError(f"missing {path}")
        sizes = macro_sizes(lefs)
        ok = True
        if args.part:
            ok = partition(args.part, sizes)
        if args.row:
            ok = row(args.row, sizes) and ok
    except (ReadError, OSError) as error:
        print(f"FAIL outline: {error}")
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
