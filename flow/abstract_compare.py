"""usage: abstract_compare.py REFERENCE.lef NEW.lef"""
import sys


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(round(float(value), 4) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                else:
                    raise ValueError(f"{path}:{number}: a shape outside a pin or obstruction")
            elif key == "END" and len(words) > 1 and words[1] in pins and section == "pin":
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    for pin in pins.values():
        pin["shapes"].sort()
    for boxes in obstructions.values():
        boxes.sort()
    return macro, size, pins, obstructions


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        reference = read_abstract(sys.argv[1])
        new = read_abstract(sys.argv[2])
    except (OSError, ValueError, IndexError) as error:
        print(f"abstract: FAIL, {error}")
        return 1

    differences = []
    if reference[0] != new[0]:
        differences.append(f"macro {reference[0]} against {new[0]}")
    if reference[1] != new[1]:
        differences.append(f"size {reference[1]} against {new[1]}")
    ref_pins, new_pins = reference[2], new[2]
    for name in sorted(set(ref_pins) - set(new_pins)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        differences.append(f"pin {name} added")
    for name in sorted(set(ref_pins) & set(new_pins)):
        for field in ("direction", "use", "shapes"):
            if ref_pins[name][field] != new_pins[name][field]:
                differences.append(f"pin {name}: {field} {ref_pins[name][field]} against {new_pins[name][field]}")
    if reference[3] != new[3]:
        for layer in sorted(set(reference[3]) | set(new[3])):
            if reference[3].get(layer) != new[3].get(layer):
                differences.append(f"obstruction on {layer} differs")

    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    layers = sorted({layer for pin in new_pins.values() for layer, _ in pin["shapes"]})
    print(f"abstract: {new[0]} {new[1][0]} x {new[1][1]} um, {len(new_pins)} pins, {shapes} pin shapes "
          f"on {' '.join(layers)}, obstructions on {len(new[3])} layers")
    for line in differences[:20]:
        print(f"abstract: {line}")
    if differences:
        print(f"abstract: FAIL, {len(differences)} differences from {sys.argv[1]}")
        return 1
    print(f"abstract: PASS, the same as {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
