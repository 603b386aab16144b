#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db
import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_data import ReadError, components, header, macro_sizes  # noqa: E402

WINDOW = 10.0                             # um, the sign-off DRC's window pitch
# A window's GDS holds every shape that reaches its square, grown by a
# margin under a micron, and one tap cell that may lie farther away.
REACH = 1.0                               # um
TAP_SIZE = 1.0                            # um


# DRAWS
def read_draw(folder):
    """Design, windows drawn, windows of the die, window files and inputs of one run."""
    path = folder / "report.json"
    if not path.is_file():
        raise ReadError(f"{folder}: no report.json")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["drc"]
        design, status, notes, inputs = report["name"], check["status"], check["notes"], report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReadError(f"{path}: no drc check ({error})")
    if status != "pass":
        raise ReadError(f"{path}: the drc check reads {status}")
    drawn = total = None
    for note in notes:
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    files = sorted(folder.glob("drc/window*.gds"), key=lambda file: int(re.sub(r"\D", "", file.name)))
    if drawn is None:
        drawn = len(files)
    if [file.name for file in files] != [f"window{at}.gds" for at in range(drawn)]:
        raise ReadError(f"{folder}/drc: {len(files)} window files for {drawn} windows drawn")
    for file in files:
        if not file.with_suffix(".lyrdb").is_file():
            raise ReadError(f"{file}: the deck left no report")
    return design, drawn, total, files, inputs


def place(task):
    """Column and line of the square whose window a GDS file holds."""
    path, xs, ys = task
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    top = layout.top_cells()[0]
    boxes = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise ReadError(f"{path}: no shapes")
    boxes = np.array(boxes, dtype=float) * layout.dbu

    # Along each axis the window's square is the one that leaves out no
    # shape but those of the tap cell; any other leaves out many.
    found = []
    for low, high, edges in ((boxes[:, 0], boxes[:, 2], xs), (boxes[:, 1], boxes[:, 3], ys)):
        outside = [(high < start - REACH) | (low > end + REACH) for start, end in zip(edges, edges[1:])]
        counts = np.array([mask.sum() for mask in outside])
        best, runner = np.argsort(counts, kind="stable")[:2]
        left_out = outside[best]
        spread = (high[left_out].max() - low[left_out].min()) if left_out.any() else 0.0
        if spread > TAP_SIZE or counts[runner] <= counts[best]:
            raise ReadError(f"{path}: cannot place the window ({counts[best]} and {counts[runner]} shapes left out)")
        found.append(int(best))
    return tuple(found)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# REGIONS
def regions(def_path, part_lef, die, units):
    """Regions that only the row has, from its partitions' places."""
    places = sorted(x / units for name, master, status, x, y in components(def_path)
                    if master == "opn_part" and x is not None)
    if not places:
        return []
    if not part_lef or not Path(part_lef).is_file():
        raise ReadError(f"partition LEF {part_lef} missing")
    width = macro_sizes([Path(part_lef)])["opn_part"][0]
    found = [("west region", die[0] / units, places[0])]
    for index, (west, east) in enumerate(zip(places, places[1:])):
        found.append((f"channel {index}-{index + 1}", west + width, east))
    found.append(("east region", places[-1] + width, die[2] / units))
    return found


# The windows still unchecked are taken to be drawn as often as the
# windows checked once suggest (Chao's estimate for incidence samples).
# The sparsest windows are drawn less often, so the figure is a lower bound.
def draws_needed(counts, draws):
    unchecked = sum(1 for count in counts if count == 0)
    once = sum(1 for count in counts if count == 1)
    if unchecked == 0:
        return 0
    if once == 0:
        return None
    chance = once / (draws * unchecked + once)
    return max(1, math.ceil(math.log(0.5 / unchecked) / math.log(1.0 - chance)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="--out folders of sign-off runs with the drc check")
    parser.add_argument("--part-lef", default="build/opn_part/views/opn_part.lef", help="partition LEF, for the row")
    parser.add_argument("--complete", action="store_true",
                        help="fail unless every window of the partition, or of the row's own regions, is checked")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        folders = [Path(folder) for folder in args.draws]
        draws = [read_draw(folder) for folder in folders]

        # Every draw must be of the same design and of the layout on disk.
        inputs = {}
        for folder, (design, _, _, _, used) in zip(folders, draws):
            if design != draws[0][0]:
                raise ReadError(f"{folder}: a draw of {design}, not {draws[0][0]}")
            for name, digest in used.items():
                if not name.endswith((".gds", ".def")):
                    continue
                if name not in inputs:
                    if not Path(name).is_file():
                        raise ReadError(f"{folder}: no {name} on disk to compare with the draw")
                    inputs[name] = file_hash(name)
                if digest != inputs[name]:
                    raise ReadError(f"{folder}: drawn on another {name} than the one on disk")

        units, die, _ = header(folders[0] / "layout" / "final.def")
        columns = math.ceil((die[2] - die[0]) / units / WINDOW)
        lines = math.ceil((die[3] - die[1]) / units / WINDOW)
        xs = np.linspace(die[0], die[2], columns + 1) / units
        ys = np.linspace(die[1], die[3], lines + 1) / units
        for folder, (_, drawn, total, files, _) in zip(folders, draws):
            if total is not None and total != columns * lines:
                raise ReadError(f"{folder}: {total} windows in the die, {columns} x {lines} expected")
            if total is None and drawn != columns * lines:
                raise ReadError(f"{folder}: {drawn} windows drawn with no note of the die's {columns * lines}")

        with ProcessPoolExecutor(args.jobs) as pool:
            placed = [list(pool.map(place, [(file, xs, ys) for file in files])) for _, _, _, files, _ in draws]
        seen = np.zeros((columns, lines), dtype=int)
        for folder, squares in zip(folders, placed):
            if len(set(squares)) != len(squares):
                raise ReadError(f"{folder}: two window files hold the same window")
            new = sum(1 for square in squares if seen[square] == 0)
            for square in squares:
                seen[square] += 1
            print(f"INFO draw {folder}: {len(squares)} of {columns * lines} windows, {new} not in the draws before")

        areas = regions(folders[0] / "layout" / "final.def", args.part_lef, die, units)
    except (ReadError, OSError) as error:
        print(f"FAIL drc windows: {error}")
        return 1

    # COVERAGE
    # The partition needs every window, the row every window of its own
    # regions; the whole die is reported.
    classes = [("die", [(i, j) for i in range(columns) for j in range(lines)], not areas)]
    for name, west, east in areas:
        squares = [(i, j) for i in range(columns) if xs[i] < east and xs[i + 1] > west for j in range(lines)]
        classes.append((f"{name} ({west:.3f} to {east:.3f} um)", squares, True))
    if areas:
        own = sorted({square for _, squares, needed in classes if needed for square in squares})
        classes.append(("west, channels and east together", own, False))
    ok = True
    for name, squares, needed in classes:
        counts = [seen[square] for square in squares]
        unchecked = [square for square, count in zip(squares, counts) if count == 0]
        text = f"{name}: {len(squares) - len(unchecked)} of {len(squares)} windows checked by {len(draws)} draw(s)"
        if unchecked:
            more = draws_needed(counts, len(draws))
            estimate = "no estimate" if more is None else f"at least about {more} more draws"
            text += f", {len(unchecked)} unchecked ({estimate})"
            if needed or len(unchecked) <= 60:
                text += " at x,y " + " ".join(f"({xs[i]:.1f},{ys[j]:.1f})" for i, j in unchecked)
        if args.complete and needed:
            print(f"{'FAIL' if unchecked else 'PASS'} {text}")
            ok = ok and not unchecked
        else:
            print(f"INFO {text}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
