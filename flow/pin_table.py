"""usage: pin_table.py ROUTED.def > flow/pins_release_1.1.txt"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 1
    text = open(sys.argv[1]).read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print(f"pin_table: no PINS section in {sys.argv[1]}", file=sys.stderr)
        return 1
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        print(f"pin_table: {len(entries)} pins read, the section holds {section.group(1)}", file=sys.stderr)
        return 1

    print(f"# pin shapes of release 1.1, written by flow/pin_table.py from its routed DEF")
    print("# name layer x1 y1 x2 y2 (database units) status")
    count = 0
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1 or places[0][3] != "N":
            print(f"pin_table: pin {name} has {len(layers)} shapes and {len(places)} places", file=sys.stderr)
            return 1
        layer, *box = layers[0]
        status, x, y, _ = places[0]
        x1, y1, x2, y2 = (int(value) for value in box)
        print(name, layer, int(x) + x1, int(y) + y1, int(x) + x2, int(y) + y2, status)
        count += 1
    print(f"pin_table: {count} signal pins", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
