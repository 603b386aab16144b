#!/usr/bin/env python3
"""Layers whose routed shapes differ between two DEFs of the same die."""
import argparse
import collections
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def section(text, name):
    start = re.search(r"^" + name + r"\s+\d+\s*;", text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    end = text.index("END " + name, start.end())
    return text[start.end():end]


def via_layers(text):
    """Via name: its cut layer, from the DEF's VIAS and the usual names."""
    cuts = {}
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for match in re.finditer(r"-\s+(\S+)(.*?);", vias.group(1), re.S):
            layers = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            if layers:
                cuts[match.group(1)] = layers[0][1]
            else:
                found = re.findall(r"\+\s+RECT\s+(\S+)", match.group(2))
                cut = [layer for layer in found if layer.upper().startswith("V")]
                if cut:
                    cuts[match.group(1)] = cut[0]
    return cuts


def shapes(text, name, cuts):
    """Counter of (layer, net, shape) over one section's routed wires."""
    found = collections.Counter()
    for statement in section(text, name).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        for route in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            words = route.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(route)
            tail = POINT.sub(" ", route).split()[1:]
            via = [word for word in tail if word not in ("RECT", "MASK", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE",
                                                          "IOWIRE", "RING", "BLOCKWIRE", "+") and not word.isdigit()
                   and not re.match(r"^-?\d+$", word)]
            found[(layer, net, route.split("(")[0].strip(), tuple(points))] += 1
            for name_ in via:
                cut = cuts.get(name_)
                standard = re.match(r"^VIA(\d)(\d)", name_)
                if cut is None and standard:
                    cut = f"V{standard.group(1)}"
                if cut is not None:
                    found[(cut, net, name_, tuple(points[-1:]))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that must not differ")
    args = parser.parse_args()
    try:
        before_text = Path(args.before).read_text()
        after_text = Path(args.after).read_text()
        cuts = via_layers(before_text)
        cuts.update(via_layers(after_text))
        differ = collections.Counter()
        nets = collections.defaultdict(set)
        for name in ("NETS", "SPECIALNETS"):
            before = shapes(before_text, name, cuts)
            after = shapes(after_text, name, cuts)
            for key in (before - after) + (after - before):
                differ[key[0]] += 1
                nets[key[0]].add(key[1])
    except (OSError, ValueError) as error:
        print(f"FAIL masks: {error}")
        return 1
    for layer in sorted(differ):
        print(f"INFO {layer}: {differ[layer]} shapes differ on {len(nets[layer])} nets")
    touched = [layer for layer in args.frozen if layer in differ]
    verdict = "FAIL" if touched else "PASS"
    print(f"{verdict} masks: changed layers {' '.join(sorted(differ)) or 'none'}; "
          f"frozen {' '.join(args.frozen) or 'none'}, of which changed: {' '.join(touched) or 'none'}")
    return 1 if touched else 0


if __name__ == "__main__":
    sys.exit(main())
