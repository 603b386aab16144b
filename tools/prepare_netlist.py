import re
import sys

PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\)\s*;[ \t]*\n", re.M)


def main():
    source, target, top = sys.argv[1:4]
    names = set(sys.argv[4:])
    text = open(source).read()
    text = PHYSICAL.sub("", text)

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
