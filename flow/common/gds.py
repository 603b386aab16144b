"""Streams a routed DEF to GDS with the platform's layer map, keeping cells as instances."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP
    # The .lyt names its LEFs relative to the DEF's folder, so a DEF from
    # any other folder would lose its vias with only a warning. The LEFs are
    # given here by absolute path instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Each cell read from the DEF holds only its LEF view; the GDS files
    # replace it by name. Cells that no GDS holds stay as their LEF view and
    # must be named as black boxes.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    used = set()
    for index in top.each_child_cell():
        used.add(index)
    for index in list(top.called_cells()):
        used.add(index)
    replaced = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        replaced.update(cell.name for cell in source.each_cell())
    # Via cells are made by the DEF reader itself.
    missing = sorted(
        layout.cell(index).name
        for index in used
        if layout.cell(index).name not in replaced
        and layout.cell(index).name not in args.black_box
        and not layout.cell(index).name.startswith("VIA_")
    )
    if missing:
        sys.exit("gds: no layout for " + " ".join(missing))

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
