import re
import sys

PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\)\s*;[ \t]*\n", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L"}


# UNUSED SPARE CELLS
# A spare cell whose outputs reach only scan inputs or other unused spares
# is dropped: with scan_en held at 0 nothing sees it, and the checker would
# otherwise take a spare flop's free power-up state for a state that the
# RTL lacks. Spares that a metal change wired into the logic stay.
def drop_unused_spares(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net}
        cells[name] = (match.group(1), pins, match.span())
    loads = {}
    for name, (_, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    dropped = set()

    # A net reaches only scan inputs, through the chain's buffers and hold
    # cells at most.
    def scan_only(net, depth=0):
        for load, pin in loads.get(net, []):
            if pin == "SI" or load in dropped:
                continue
            master, pins, _ = cells[load]
            if depth < 8 and re.match(r"^(BUF|INV|HB)", master) and not load.startswith("spare_"):
                if all(scan_only(out, depth + 1) for p, out in pins.items() if p in OUTPUTS):
                    continue
            return False
        return True

    changed = True
    while changed:
        changed = False
        for name, (_, pins, _) in cells.items():
            if not name.startswith("spare_") or name in dropped:
                continue
            if all(scan_only(net) for pin, net in pins.items() if pin in OUTPUTS):
                dropped.add(name)
                changed = True
    # The scan path that a dropped flop drove is held low, so that no read
    # net is left without a source.
    held = sorted({net for name in dropped for pin, net in cells[name][1].items() if pin in OUTPUTS
                   and any(load not in dropped for load, _ in loads.get(net, []))})
    for name in sorted(dropped, key=lambda item: -cells[item][2][0]):
        start, end = cells[name][2]
        text = text[:start] + text[end:]
    ties = "".join(f" assign {net + ' ' if net.startswith(chr(92)) else net} = 1'b0;\n" for net in held)
    last = text.rindex("endmodule")
    text = text[:last] + ties + text[last:]
    return text, len(dropped)


def main():
    source, target, top = sys.argv[1:4]
    names = set(sys.argv[4:])
    text = open(source).read()
    text = PHYSICAL.sub("", text)
    text, dropped = drop_unused_spares(text)
    print(f"prepare_netlist: {dropped} unused spare cells dropped")

    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit(f"{top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")

    open(target, "w").write(text)


main()
