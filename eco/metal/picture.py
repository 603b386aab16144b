#!/usr/bin/env python3
"""Picture of the west region: cells, spare cells and the wires of the change."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CELLS, SPARES, USED, WIRES, DIE = (1, 0), (2, 0), (3, 0), (4, 0), (5, 0)
COLOURS = {CELLS: 0xd8d8d8, SPARES: 0x3070d0, USED: 0xf08020, WIRES: 0xd01010, DIE: 0x000000}


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="the metal plan, for the cells and nets of the change")
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = Path(args.plan).read_text()
    used = set(re.findall(r"\{\{(spare_\d+_\w+)\}", plan))
    nets = set(re.findall(r"\{\{[^}]*\} \w+ \{([^}]*)\}\}", plan))
    text = Path(args.def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    master_size = sizes(args.lef)
    x0, y0, x1, y1 = (round(value * units) for value in args.area)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("west")
    layers = {key: layout.layer(*key) for key in COLOURS}
    top.shapes(layers[DIE]).insert(db.Box(x0, y0, x1, y1))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y, orient = int(match.group(3)), int(match.group(4)), match.group(5)
        if master not in master_size or not (x0 <= x < x1 and y0 <= y < y1):
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = master_size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        kind = USED if name in used else SPARES if name.startswith("spare_") else CELLS
        top.shapes(layers[kind]).insert(box)

    wires = 0
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in nets:
            continue
        for route in re.split(r"\+\s+ROUTED\s+|\bNEW\s+", statement)[1:]:
            points = []
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if px == "*" else int(px), last[1] if py == "*" else int(py)))
            if len(points) >= 2:
                top.shapes(layers[WIRES]).insert(db.Path([db.Point(*point) for point in points], round(0.1 * units)))
                wires += 1
    if wires == 0:
        print("FAIL picture: no wire of the change found in the DEF")
        return 1

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for key, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{key[0]}/{key[1]}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if key == DIE else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(args.area[0], args.area[1], args.area[2], args.area[3]))
    height = round(args.width * (args.area[3] - args.area[1]) / (args.area[2] - args.area[0]))
    view.save_image(args.out, args.width, height)
    print(f"PASS picture: {wires} wire segments of {len(nets)} nets, {len(used)} spare cells used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
