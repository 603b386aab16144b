#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_data import ReadError, header, statements  # noqa: E402

EDGES = ("north", "south", "east", "west")
SUPPLY_USES = {"POWER", "GROUND"}

# DEF orientation as a matrix: x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []                  # (layer, x0, y0, x1, y1) in DEF units, on the die

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def require_whole(path):
    """A DEF still being written has no END DESIGN at its end."""
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 200))
        tail = handle.read().decode(errors="replace")
    if not re.search(r"END DESIGN\s*$", tail):
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")


# PINS SECTION
def place_shape(layer, rect, origin, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x, y in (rect[:2], rect[2:])]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (layer, min(xs), min(ys), max(xs), max(ys))


def read_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ReadError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(statement):
    tokens = re.sub(r"([()])", r" \1 ", statement.rstrip(";")).split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ReadError(f"cannot read pin '{statement[:100]}'")
    pin = Pin(tokens[1])
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"pin {pin.name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = read_point(tokens, index)
                points.append((x, y))
            if len(points) < 2:
                raise ReadError(f"pin {pin.name}: {keyword} without its points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            ports[-1]["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, index = read_point(tokens, index)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise ReadError(f"pin {pin.name}: unknown orientation {orientation}")
            ports[-1]["place"] = ((x, y), orientation)
            index += 1
        elif keyword == "VIA":
            raise ReadError(f"pin {pin.name}: via pin shapes are not read")
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ReadError(f"pin {pin.name}: shape without a placement")
        for layer, rect in port["shapes"]:
            pin.shapes.append(place_shape(layer, rect, *port["place"]))
    return pin


def pins(path):
    """Every pin of a DEF by name, with its shapes on the die."""
    found = {}
    for statement in statements(path, "PINS"):
        pin = parse_pin(statement)
        if pin.name in found:
            raise ReadError(f"{path}: pin {pin.name} given twice")
        found[pin.name] = pin
    if not found:
        raise ReadError(f"{path}: no pins")
    return found


# EDGE AND ORDER
def edge_of(pin, die):
    """The die edge that the pin's shapes touch, or inside for a pin within the die (the partition's clock)."""
    x0, y0, x1, y1 = pin.box()
    gaps = {"north": die[3] - y1, "south": y0 - die[1], "east": die[2] - x1, "west": x0 - die[0]}
    if min(gaps.values()) < 0:
        raise ReadError(f"pin {pin.name} reaches outside the die")
    touching = [edge for edge in EDGES if gaps[edge] == 0]
    if not touching:
        return "inside"
    if len(touching) != 1:
        raise ReadError(f"pin {pin.name} touches {len(touching)} die edges")
    return touching[0]


def pin_order(path):
    """(edge, order, name, layers, x, y) of every signal pin, x and y in DEF units at the shape's centre."""
    units, die, _ = header(path)
    by_edge = {edge: [] for edge in EDGES + ("inside",)}
    for pin in pins(path).values():
        if pin.use in SUPPLY_USES:
            continue
        if not pin.shapes:
            raise ReadError(f"{path}: pin {pin.name} has no shape")
        x0, y0, x1, y1 = pin.box()
        by_edge[edge_of(pin, die)].append((pin, (x0 + x1) / 2, (y0 + y1) / 2))
    rows = []
    for edge in EDGES + ("inside",):
        along = 1 if edge in ("north", "south", "inside") else 2
        ranked = sorted(by_edge[edge], key=lambda item: (item[along], item[3 - along], item[0].name))
        for order, (pin, x, y) in enumerate(ranked, start=1):
            rows.append((edge, order, pin.name, " ".join(pin.layers()), x, y))
    return units, rows


def micron(value, units):
    digits = len(str(units)) - 1 + (0 if value == int(value) else 1)
    return f"{value / units:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of one level")
    parser.add_argument("--out", required=True, help="pin order file to write")
    args = parser.parse_args()

    try:
        if not Path(args.def_path).is_file():
            raise ReadError(f"missing {args.def_path}")
        require_whole(args.def_path)
        units, rows = pin_order(args.def_path)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"FAIL pin order: {error}")
        return 1

    lines = [f"# Generated by scripts/pin_order.py from {args.def_path}, supply pins left out. "
             "Do not edit by hand: run make pin-orders.",
             "edge,order,pin,layer,x_um,y_um"]
    for edge, order, name, layers, x, y in rows:
        lines.append(f"{edge},{order},{name},{layers},{micron(x, units)},{micron(y, units)}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES + ("inside",))
    print(f"{args.out}: {len(rows)} pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
