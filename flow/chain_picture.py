import glob
import os
import re
import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"chain_picture: FAIL {message}")
    sys.exit(1)


def colour(text):
    return int(text.lstrip("#"), 16)


# chain colours, neighbours in the list far apart in hue
palette = [
    "#ff3030", "#38d9ff", "#ffee33", "#9d7bff", "#9be22d", "#ff3de0", "#ff9a1f", "#3f6fff",
    "#f0f0f0", "#1fa83c", "#ff9ec9", "#19d3b0", "#b87333", "#c43cff", "#d8c890", "#8f9a2f",
]

# cells that pass the scan signal on, and the scan flop's pins
through_cell = re.compile(r"^(BUF|HB|INV|CKINV)")
scan_flop = re.compile(r"^SDF")
# spare flops stay outside the chains until a change uses them
spare_cell = re.compile(r"^spare_\d+_")
through_output = "Y"
flop_input = "SI"
flop_output = "QN"


def lef_cells(folder):
    sizes = {}
    blocks = set()
    directions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    directions[name] = {}
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    directions[name][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return sizes, blocks, directions


# DEF reader
# Only the statements of COMPONENTS, PINS and NETS are kept. A net's statement is cut at its first
# property, which skips the routing, and every section must hold the count that it declares.
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    declared = {}
    statement = []
    skipping = False
    with open(path) as source:
        for line in source:
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in words:
                if word == ";":
                    store(design, section, statement)
                    statement = []
                elif section == "NETS" and word == "+" and statement:
                    store(design, section, statement)
                    statement = []
                    skipping = not line.rstrip().endswith(";")
                    break
                else:
                    statement.append(word)
    for key, statement in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            fail(f"{path}: no {statement} statement")
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if len(design[key]) != declared[section]:
            fail(f"{path}: {section} declares {declared[section]} and holds {len(design[key])}")
    return design


def store(design, section, words):
    if not words or words[0] != "-":
        fail(f"{section}: cannot parse '{' '.join(words[:6])}'")
    name = words[1]
    if section == "COMPONENTS":
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None:
            fail(f"component {name} is not placed")
        design["components"][name] = (words[2], int(words[place + 2]), int(words[place + 3]), words[place + 5])
    elif section == "PINS":
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        design["pins"][name] = (int(words[place + 2]), int(words[place + 3])) if place is not None else None
    else:
        tokens = words[2:]
        design["nets"][name] = [(tokens[i + 1], tokens[i + 2]) for i, word in enumerate(tokens) if word == "("]


def main():
    def_path = os.environ["PICTURE_DEF"]
    png_path = os.environ["PICTURE_PNG"]
    lef_folder = os.path.join(os.environ["PLATFORM_DIR"], "lef")
    width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
    chain_count = os.environ.get("CHAIN_COUNT", "")
    if not chain_count.isdigit() or int(chain_count) == 0:
        fail(f"CHAIN_COUNT '{chain_count}' is not a chain count")
    chain_count = int(chain_count)

    if not os.path.isfile(def_path):
        fail(f"{def_path} does not exist")
    sizes, blocks, directions = lef_cells(lef_folder)
    if not sizes:
        fail(f"no LEF macros in {lef_folder}")
    try:
        design = read_def(def_path)
    except (ValueError, IndexError) as error:
        fail(f"{def_path}: cannot parse ({error})")
    scale = 1.0 / design["units"]
    components = design["components"]

    # cell centres and macro outlines
    centres = {}
    spares = set()
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail(f"component {name}: master {master} is in no LEF of {lef_folder}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            macros.append((x * scale, y * scale, x * scale + width, y * scale + height))
        elif scan_flop.match(master) and spare_cell.match(name):
            spares.add(name)
        elif scan_flop.match(master):
            centres[name] = (x * scale + width / 2, y * scale + height / 2)
    if not macros:
        fail("no macros in the DEF")
    if not centres:
        fail("no scan flops in the DEF")

    # connectivity
    net_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[instance, pin] = net

    # scan ports
    ports = {}
    for kind in ("scan_in", "scan_out"):
        found = sorted(int(match.group(1)) for match in
                       (re.fullmatch(kind + r"\[(\d+)\]", name) for name in design["pins"]) if match)
        if found != list(range(chain_count)):
            fail(f"expected {kind}[0] to {kind}[{chain_count - 1}], found {len(found)} ports")
        for index in found:
            location = design["pins"][f"{kind}[{index}]"]
            if location is None:
                fail(f"{kind}[{index}] is not placed")
            ports[kind, index] = (location[0] * scale, location[1] * scale)

    # scan inputs and scan outputs reached from a net through buffers, delay cells and inverters
    def successors(start):
        found = []
        seen = {start}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for instance, pin in design["nets"][net]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = components[instance][0]
                if directions[master].get(pin) == "OUTPUT":
                    continue
                if scan_flop.match(master) and pin == flop_input:
                    found.append(("flop", instance))
                elif through_cell.match(master):
                    output = net_of.get((instance, through_output))
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    # chain walk
    chains = []
    owner = {}
    for index in range(chain_count):
        net = port_net.get(f"scan_in[{index}]")
        if net is None:
            fail(f"scan_in[{index}] drives nothing")
        flops = []
        while True:
            found = successors(net)
            if len(found) != 1:
                names = "".join(f", {name}" for _, name in found[:4])
                fail(f"chain {index} has {len(found)} successors after {len(flops)} flops{names}")
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {name}")
                break
            if name in spares:
                fail(f"chain {index} takes in the spare flop {name}")
            if name in owner:
                fail(f"chain {index} reaches {name} of chain {owner[name]} again")
            owner[name] = index
            flops.append(name)
            net = net_of.get((name, flop_output))
            if net is None:
                fail(f"chain {index} stops at {name}")
        chains.append(flops)

    # every scan flop must sit on a chain
    unchained = sorted(set(centres) - set(owner))
    if unchained:
        fail(f"no chain reaches {len(unchained)} of the scan flops, {unchained[0]} among them")
    print(f"chain_picture: {len(spares)} spare flops outside the chains")

    # hop lengths
    paths = []
    total = 0.0
    port_total = 0.0
    for index, flops in enumerate(chains):
        points = [ports["scan_in", index]] + [centres[name] for name in flops] + [ports["scan_out", index]]
        hops = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])]
        length = sum(hops)
        total += length
        port_total += hops[0] + hops[-1]
        paths.append(points)
        print(f"chain: {index}, {len(flops)} flops, {length:.1f} um of hops")
    print(f"chains: {chain_count} chains, {len(owner)} flops, total hop length {total:.1f} um")
    print(f"chains: {port_total:.1f} um of that in the hops to and from the ports")

    die = tuple(value * scale for value in design["die"])
    draw(design["name"], die, macros, paths, png_path, width_px)


def text_region(text, height, x, y, anchor):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / 0.7)
    box = region.bbox()
    dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor[0]]
    dy = {"bottom": -box.bottom, "centre": -box.center().y, "top": -box.top}[anchor[1]]
    region.move(dx + round(x * 1000), dy + round(y * 1000))
    return region


# label slots beside the die edge
# Ports closer than a label pitch are spread into one run of slots centred on their mean, and runs
# that then overlap are merged until none do.
def spread(positions, pitch, low, high):
    runs = []
    for position in sorted(positions):
        runs.append([position, [position]])
        while len(runs) > 1:
            (first_centre, first), (second_centre, second) = runs[-2], runs[-1]
            first_top = first_centre + (len(first) - 1) * pitch / 2
            second_bottom = second_centre - (len(second) - 1) * pitch / 2
            if second_bottom - first_top >= pitch:
                break
            members = first + second
            runs[-2:] = [[sum(members) / len(members), members]]
    slots = []
    for centre, members in runs:
        bottom = min(max(centre - (len(members) - 1) * pitch / 2, low), high - (len(members) - 1) * pitch)
        slots += [bottom + i * pitch for i in range(len(members))]
    return slots


def draw(name, die, macros, paths, png_path, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    styles = []

    def layer(name, fill, frame=None, pattern=0, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, name, fill, frame if frame is not None else fill, pattern, line))
        return top.shapes(index)

    # layers later in the list are drawn on top
    die_shapes = layer("die", 0, colour("#ffffff"), 1, 1)
    macro_shapes = layer("macros", colour("#4a4a4a"), colour("#8a8a8a"), 0, 1)
    open_shapes = [layer(f"scan_out {index}", 0, colour(palette[index]), 1, 2) for index in range(len(paths))]
    chain_shapes = [layer(f"chain {index}", colour(palette[index])) for index in range(len(paths))]
    back_shapes = layer("name backs", colour("#000000"), colour("#808080"), 0, 1)
    name_shapes = [layer(f"name {index}", colour(palette[index])) for index in range(len(paths))]

    die_shapes.insert(db.DBox(*die))
    for box in macros:
        macro_shapes.insert(db.DBox(*box))

    # chains through the flop centres, the hops to and from the ports thinner
    for index, points in enumerate(paths):
        corners = [db.DPoint(x, y) for x, y in points]
        if len(corners) > 3:
            chain_shapes[index].insert(db.DPath(corners[1:-1], 0.25))
        chain_shapes[index].insert(db.DPath(corners[:2], 0.1))
        chain_shapes[index].insert(db.DPath(corners[-2:], 0.1))

    # chain numbers at the middle of their flops
    for index, points in enumerate(paths):
        if len(points) < 3:
            continue
        x = sum(x for x, _ in points[1:-1]) / (len(points) - 2)
        y = sum(y for _, y in points[1:-1]) / (len(points) - 2)
        text = text_region(str(index), 3.4, x, y, ("centre", "centre"))
        back_shapes.insert(text.bbox().enlarged(600, 500))
        name_shapes[index].insert(text)

    # port markers
    # The scan ports sit a tenth of a micron apart, too close to draw apart, so each gets a marker in a
    # column left of the die with a leader to its place on the edge. scan_in is filled, scan_out open.
    if any(points[end][0] - die[0] > 1.0 for points in paths for end in (0, -1)):
        fail("the scan ports are expected on the left edge")
    text_height = 2.4
    pitch = 3.4
    marker = 2.0
    column = die[0] - 4.0
    ends = [(index, "in", points[0]) for index, points in enumerate(paths)]
    ends += [(index, "out", points[-1]) for index, points in enumerate(paths)]
    ends.sort(key=lambda end: end[2][1])
    slots = spread([end[2][1] for end in ends], pitch, die[1] + marker, die[3] - marker)
    for (index, kind, (x, y)), slot in zip(ends, slots):
        box = db.DBox(column - marker, slot - marker / 2, column, slot + marker / 2)
        (chain_shapes if kind == "in" else open_shapes)[index].insert(box)
        chain_shapes[index].insert(db.DPath([db.DPoint(column, slot), db.DPoint(x, y)], 0.1))
        chain_shapes[index].insert(text_region(f"{kind} {index}", text_height, column - marker - 0.8, slot,
                                               ("right", "centre")))

    # picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for number, title, fill, frame, pattern, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = title
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    world = top.dbbox()
    margin = 1.0
    world = db.DBox(world.left - margin, world.bottom - margin, world.right + margin, world.top + margin)
    height_px = round(width_px * world.height() / world.width())
    view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, world, False)
    print(f"chain_picture: wrote {png_path}, {width_px} x {height_px} pixels")


if __name__ == "__main__":
    main()
