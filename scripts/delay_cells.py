"""Delay of each hold-fix candidate at FF against its cost at SS.

Reads the library's buffer tables and prints, as a reStructuredText table for
the spec, for every candidate cell and threshold voltage, the mean of the rise
and fall delay at one input slew and load, at FF and at SS, their ratio, the
cell's area and the FF delay per square micron. A cell or table that is
missing fails the run.
"""

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path

CANDIDATES = ["BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_text(library, cell):
    """The group of one cell in a Liberty file."""
    opener = gzip.open if str(library).endswith(".gz") else open
    with opener(library, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise LookupError(f"{library}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table(group, name):
    """(slews, loads, rows) of the first table of this name in a cell's text."""
    match = re.search(name + r"\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\((.*?)\);", group, re.S)
    if not match:
        raise LookupError(f"no {name} table")
    slews, loads = numbers(match.group(1)), numbers(match.group(2))
    values = numbers(match.group(3))
    if len(values) != len(slews) * len(loads):
        raise LookupError(f"{name} table of {len(values)} values for {len(slews)} x {len(loads)}")
    rows = [values[k * len(loads):(k + 1) * len(loads)] for k in range(len(slews))]
    return slews, loads, rows


def interpolate(axis, value):
    k = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    return k - 1, (value - axis[k - 1]) / (axis[k] - axis[k - 1])


def lookup(tables, slew, load):
    slews, loads, rows = tables
    i, a = interpolate(slews, slew)
    j, b = interpolate(loads, load)
    low = rows[i][j] * (1 - b) + rows[i][j + 1] * b
    high = rows[i + 1][j] * (1 - b) + rows[i + 1][j + 1] * b
    return low * (1 - a) + high * a


def delay(library, cell, slew, load):
    group = cell_text(library, cell)
    rise = lookup(table(group, "cell_rise"), slew, load)
    fall = lookup(table(group, "cell_fall"), slew, load)
    area = float(re.search(r"area\s*:\s*([\d.]+)", group).group(1))
    return (rise + fall) / 2, area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True, help="the platform's NLDM folder")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=1.5, help="output load, fF")
    args = parser.parse_args()
    rule = "=======  ====  =============  =============  =====  ==========  ================"
    print(rule)
    print("cell     Vt    FF delay (ps)  SS delay (ps)  SS/FF  area (um2)  FF delay per um2")
    print(rule)
    try:
        for base in CANDIDATES:
            for suffix, flavor in FLAVORS.items():
                cell = f"{base}_ASAP7_75t_{suffix}"
                found = {}
                for corner in ("FF", "SS"):
                    library = Path(args.lib_dir) / f"asap7sc7p5t_INVBUF_{flavor}_{corner}_nldm_220122.lib.gz"
                    found[corner] = delay(library, cell, args.slew, args.load)
                fast, area = found["FF"]
                slow, _ = found["SS"]
                print(f"{base:7s}  {flavor:4s}  {fast:13.1f}  {slow:13.1f}  {slow / fast:5.2f}  {area:10.4f}  "
                      f"{fast / area:16.0f}")
    except (LookupError, OSError) as error:
        print(f"delay cells: FAIL: {error}")
        return 1
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
