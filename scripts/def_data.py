import gzip
import re
from pathlib import Path

STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReadError(Exception):
    pass


def statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    opener = gzip.open if str(path).endswith(".gz") else open
    inside, current = False, []
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", text):
                    inside = True
                continue
            if text.startswith(f"END {section}"):
                return
            current.append(text)
            if text.endswith(";"):
                yield " ".join(current)
                current = []
    if not inside:
        raise ReadError(f"{path}: no {section} section")
    raise ReadError(f"{path}: {section} section not closed")


def header(path):
    """Units, die area and rows of a DEF."""
    units, die, rows = None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS") or line.startswith("PINS"):
                break
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            match = re.match(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
    if units is None or die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    return units, die, rows


def components(path):
    """(name, master, status, x, y) of every component."""
    found = []
    for statement in statements(path, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not match:
            raise ReadError(f"{path}: cannot read component '{statement[:100]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            found.append((match.group(1), match.group(2), place.group(1), int(place.group(2)), int(place.group(3))))
        else:
            found.append((match.group(1), match.group(2), "UNPLACED", None, None))
    return found


def netlist_masters(path):
    """Masters of the instances of a flat netlist's first module."""
    text = Path(path).read_text()
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in masters if master not in ("module",)]


def macro_sizes(lef_paths):
    """Width and height in um of every MACRO in the LEF files."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    name = None
    return sizes
