import glob
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"floorplan: FAIL {message}")
    sys.exit(1)


def colour(text):
    return int(text.lstrip("#"), 16)


# units and their colours
# each lane is paired with its packet queue in a lighter shade of the same hue
units = [
    ("u_lane0", "#1f5fbf"), ("u_lane1", "#1e8c3a"), ("u_lane2", "#d2691e"), ("u_lane3", "#7b3fb5"),
    ("u_queue0", "#8fb4ee"), ("u_queue1", "#8fd49f"), ("u_queue2", "#f3b889"), ("u_queue3", "#c7a6e6"),
    ("u_node01", "#e8868a"), ("u_node23", "#d9484f"), ("u_root", "#9c1c22"),
    ("u_out_fifo", "#12a3a8"), ("u_axis", "#0b5f63"),
    ("u_csr", "#d8c021"), ("u_counters", "#8f7d0c"),
]
unit_index = {name: index for index, (name, _) in enumerate(units)}
grey = "#b4b4b4"

legend_rows = [
    ("lanes 0 to 3", ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]),
    ("packet queues 0 to 3", ["u_queue0", "u_queue1", "u_queue2", "u_queue3"]),
    ("packing tree (node01, node23, root)", ["u_node01", "u_node23", "u_root"]),
    ("output FIFO, stream master", ["u_out_fifo", "u_axis"]),
    ("registers, counters", ["u_csr", "u_counters"]),
    ("clock tree, hold buffers, other", [None]),
    ("spare islands", ["spare"]),
]

# port groups, drawn in the colour of the unit they serve
pin_groups = [
    ("SM0 events", r"sm0_ev_", "u_lane0"),
    ("SM1 events", r"sm1_ev_", "u_lane1"),
    ("SM2 events", r"sm2_ev_", "u_lane2"),
    ("SM3 events", r"sm3_ev_", "u_lane3"),
    ("timestamp", r"sm_timestamp", None),
    ("core clock, reset", r"core_(clk|rst_n)$", None),
    ("AXI4-Stream, trace clock", r"(m_axis_|trace_(clk|rst_n)$)", "u_axis"),
    ("AXI4-Lite, cfg clock", r"(s_axil_|cfg_(clk|rst_n)$)", "u_csr"),
    ("scan", r"scan_", None),
]
pin_dark = "#303030"

macro_labels = [
    (r"u_lane(\d)\W+u_state\W+u_sram_(lo|hi)\W", r"sm\1 state \2"),
    (r"u_out_fifo\W+u_sram_(lo|hi)\W", r"out fifo \1"),
]

# cells placed by role rather than by unit
clock_cell = re.compile(r"^(clkbuf_|clkload)|clk_delay|clk_buffer$")
hold_cell = re.compile(r"^hold\d+$")
ignored_masters = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# spare cells stand apart from the units and from the shares below
spare_cell = re.compile(r"^spare_(\d+)_")
island_size = 13
spare_dark = "#000000"
island_margin = 1.5

# connections that say nothing about a cell's unit
ignored_pins = {"CLK", "SE", "SI"}
max_net_degree = 32

# a netlist that lost its instance prefixes, or a DEF read wrongly, falls below these
min_named_share = 0.10
min_unit_share = 0.90


def lef_sizes(folder):
    sizes = {}
    blocks = set()
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    match = re.match(r"([^./]+)[./]", plain(name))
    return match.group(1) if match else None


# DEF reader
# Only the statements of COMPONENTS, PINS and NETS are kept. A net's statement is cut at its first
# property, which skips the routing, and every section must hold the count that it declares.
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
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
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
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
        special = "SPECIAL" in words or "POWER" in words or "GROUND" in words
        if place is not None and not special:
            design["pins"][name] = (int(words[place + 2]), int(words[place + 3]))
        else:
            design["pins"][name] = None
    else:
        tokens = words[2:]
        connections = []
        for i, word in enumerate(tokens):
            if word == "(":
                connections.append((tokens[i + 1], tokens[i + 2]))
        design["nets"][name] = connections


def main():
    def_path = os.environ["PICTURE_DEF"]
    png_path = os.environ["PICTURE_PNG"]
    lef_folder = os.path.join(os.environ["PLATFORM_DIR"], "lef")
    width_px = int(os.environ.get("PICTURE_WIDTH", "800"))

    if not os.path.isfile(def_path):
        fail(f"{def_path} does not exist")
    sizes, blocks = lef_sizes(lef_folder)
    if not sizes:
        fail(f"no LEF macros in {lef_folder}")
    try:
        design = read_def(def_path)
    except (ValueError, IndexError) as error:
        fail(f"{def_path}: cannot parse ({error})")
    scale = 1.0 / design["units"]

    # cells by role and by name
    cells = {}
    islands = defaultdict(list)
    macros = []
    direct = {}
    role = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            fail(f"component {name}: master {master} is in no LEF of {lef_folder}")
        if ignored_masters.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x * scale, y * scale, x * scale + width, y * scale + height)
        unit = unit_of(name)
        if master in blocks:
            macros.append((plain(name), box))
            if unit in unit_index:
                direct[name] = unit
            continue
        spare = spare_cell.match(plain(name))
        if spare:
            islands["spare_" + spare.group(1)].append(box)
            continue
        cells[name] = box
        if unit in unit_index:
            direct[name] = unit
        elif hold_cell.search(plain(name)):
            role[name] = "hold"
        elif clock_cell.search(plain(name)):
            role[name] = "clock"
        elif unit is not None:
            role[name] = "other"
    if not macros:
        fail("no macros in the DEF")
    short = sorted(island for island, boxes in islands.items() if len(boxes) < island_size)
    if short:
        fail(f"spare islands with fewer than {island_size} cells: "
             + ", ".join(f"{island} ({len(islands[island])})" for island in short[:8])
             + (f" and {len(short) - 8} more" if len(short) > 8 else ""))

    # nets that carry data between cells
    neighbours = defaultdict(list)
    for connections in design["nets"].values():
        members = sorted({instance for instance, pin in connections
                          if instance != "PIN" and pin not in ignored_pins and role.get(instance, "hold") == "hold"
                          and (instance in cells or instance in direct)})
        if len(members) < 2 or len(members) > max_net_degree:
            continue
        weight = 1.0 / (len(members) - 1)
        for member in members:
            neighbours[member].append((members, weight))

    # units by connectivity
    # A cell without a unit prefix takes the unit with the largest vote among the cells that it shares a
    # net with, each net weighted by one over its other members, and keeps it. Rounds repeat until no
    # further cell gains a unit, so chains of unnamed logic are reached from the named registers. Hold
    # buffers pass votes on but are drawn grey. Clock and scan pins and nets of over 32 members do not vote.
    label = dict(direct)
    pending = {name for name in cells if name not in direct and role.get(name, "hold") == "hold"}
    rounds = 0
    while pending:
        found = {}
        for name in pending:
            votes = defaultdict(float)
            for members, weight in neighbours[name]:
                for member in members:
                    if member in label:
                        votes[label[member]] += weight
            if votes:
                found[name] = max(votes, key=lambda unit: (votes[unit], -unit_index[unit]))
        if not found:
            break
        label.update(found)
        pending -= set(found)
        rounds += 1

    # shares
    total = len(cells)
    named = sum(1 for name in cells if name in direct)
    connected = sum(1 for name in cells if name not in direct and name not in role and name in label)
    counts = {kind: sum(1 for value in role.values() if value == kind) for kind in ("clock", "hold", "other")}
    unassigned = sum(1 for name in pending if name not in role)
    print(f"floorplan: {total} standard cells, {len(macros)} macros, {len(design['nets'])} nets, {rounds} rounds")
    for title, count in (("by name", named), ("by connectivity", connected), ("clock tree", counts["clock"]),
                         ("hold buffers", counts["hold"]), ("other named", counts["other"]),
                         ("unassigned", unassigned)):
        print(f"floorplan: {title:16s} {count:6d} {100.0 * count / total:5.1f}%")
    by_unit = defaultdict(int)
    for name in cells:
        if name in label and name not in role:
            by_unit[label[name]] += 1
    print("floorplan: cells per unit " + ", ".join(f"{unit} {by_unit[unit]}" for unit, _ in units))
    logic = total - sum(counts.values())
    if logic <= 0 or named < min_named_share * logic:
        fail(f"only {named} of {logic} logic cells carry a unit prefix")
    if named + connected < min_unit_share * logic:
        fail(f"only {named + connected} of {logic} logic cells have a unit, below {100.0 * min_unit_share:.0f}%")
    missing = [unit for unit, _ in units if by_unit[unit] == 0]
    if missing:
        fail("no cells for " + ", ".join(missing))

    # port groups by edge
    die = tuple(value * scale for value in design["die"])
    patterns = [(title, re.compile(pattern), unit) for title, pattern, unit in pin_groups]
    edges = defaultdict(list)
    for name, location in design["pins"].items():
        if location is None:
            continue
        group = next((entry for entry in patterns if entry[1].match(name)), None)
        if group is None:
            fail(f"port {name} belongs to no port group")
        x, y = location[0] * scale, location[1] * scale
        distances = {"left": x - die[0], "bottom": y - die[1], "right": die[2] - x, "top": die[3] - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            fail(f"port {name} is not on the die edge")
        edges[(group[0], group[2], edge)].append((x, y))

    shown = {name: label[name] if name in label and name not in role else None for name in cells}
    draw(design, scale, die, cells, shown, islands, macros, edges, png_path, width_px)


def text_region(text, height, x, y, anchor, rotate=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / 0.7)
    box = region.bbox()
    dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor[0]]
    dy = {"bottom": -box.bottom, "centre": -box.center().y, "top": -box.top}[anchor[1]]
    region.move(dx, dy)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(round(x * 1000), round(y * 1000))
    return region


def draw(design, scale, die, cells, shown, islands, macros, edges, png_path, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design["name"])
    styles = []

    def layer(name, fill, frame=None, pattern=0, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, name, fill, frame or fill, pattern, line))
        return top.shapes(index)

    def um_box(box):
        return db.DBox(*box)

    # standard cells
    unit_shapes = {unit: layer(unit, colour(hue)) for unit, hue in units}
    grey_shapes = layer("grey", colour(grey))
    for name, box in cells.items():
        shapes = unit_shapes[shown[name]] if shown[name] else grey_shapes
        shapes.insert(um_box(box))

    # outlines
    rows = design["rows"]
    if not rows:
        fail("no ROW statements")
    heights = sorted({y for _, y, _ in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core = (min(x for x, _, _ in rows), heights[0], max(x + length for x, _, length in rows), heights[-1] + row_height)
    core = tuple(value * scale for value in core)
    layer("core", 0, colour("#707070"), 1, 1).insert(um_box(core))
    layer("die", 0, colour("#000000"), 1, 2).insert(um_box(die))

    # macros and their names
    macro_shapes = layer("macros", colour("#f4f4f4"), colour("#000000"), 0, 2)
    macro_text = layer("macro names", colour("#000000"))
    for name, box in macros:
        macro_shapes.insert(um_box(box))
        text = name
        for pattern, replacement in macro_labels:
            if re.match(pattern, name):
                text = re.sub(pattern + ".*", replacement, name)
                break
        width, height = box[2] - box[0], box[3] - box[1]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        macro_text.insert(text_region(text, min(2.6, width * 0.4), centre[0], centre[1], ("centre", "centre"),
                                      rotate=height > width))

    # spare islands
    # Each island gets a black square with a white edge, so the mark shows on the dark units as on the light.
    spare_shapes = layer("spare cells", colour(spare_dark))
    halo_shapes = layer("island halo", 0, colour("#ffffff"), 1, 5)
    mark_shapes = layer("island marks", 0, colour(spare_dark), 1, 2)
    marked = 0
    for boxes in islands.values():
        outline = db.DBox()
        for box in boxes:
            spare_shapes.insert(um_box(box))
            outline += um_box(box)
            marked += 1
        half = max(outline.width(), outline.height()) / 2 + island_margin
        centre = outline.center()
        square = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        halo_shapes.insert(square)
        mark_shapes.insert(square)
    print(f"floorplan: {len(islands)} spare islands, {marked} spare cells marked")

    # ports
    # labels of the larger groups are placed first, and one that would overlap another moves out by a line
    tick = 1.6
    text_height = 2.6
    pitch = text_height + 1.0
    pin_shapes = {}
    lines = defaultdict(list)
    for (title, unit, edge), points in sorted(edges.items(), key=lambda item: -len(item[1])):
        hue = dict(units)[unit] if unit else pin_dark
        if hue not in pin_shapes:
            pin_shapes[hue] = layer("ports " + hue, colour(hue))
        shapes = pin_shapes[hue]
        for x, y in points:
            if edge == "bottom":
                shapes.insert(db.DBox(x - 0.15, die[1] - tick, x + 0.15, die[1]))
            elif edge == "top":
                shapes.insert(db.DBox(x - 0.15, die[3], x + 0.15, die[3] + tick))
            elif edge == "left":
                shapes.insert(db.DBox(die[0] - tick, y - 0.15, die[0], y + 0.15))
            else:
                shapes.insert(db.DBox(die[2], y - 0.15, die[2] + tick, y + 0.15))

        horizontal = edge in ("bottom", "top")
        along = [x if horizontal else y for x, y in points]
        low, high = (die[0], die[2]) if horizontal else (die[1], die[3])
        length = text_region(title, text_height, 0, 0, ("left", "bottom")).bbox().width() / 1000
        centre = min(max((min(along) + max(along)) / 2, low + length / 2), high - length / 2)
        line = 0
        while any(abs(centre - other) < (length + other_length) / 2 + 6.0 for other, other_length in lines[edge, line]):
            line += 1
        lines[edge, line].append((centre, length))
        offset = tick + 0.6 + line * pitch
        if edge == "bottom":
            region = text_region(title, text_height, centre, die[1] - offset, ("centre", "top"))
        elif edge == "top":
            region = text_region(title, text_height, centre, die[3] + offset, ("centre", "bottom"))
        elif edge == "left":
            region = text_region(title, text_height, die[0] - offset, centre, ("centre", "bottom"), rotate=True)
        else:
            region = text_region(title, text_height, die[2] + offset, centre, ("centre", "top"), rotate=True)
        shapes.insert(region)

    # legend
    legend_text = layer("legend", colour("#000000"))
    swatch = 2.6
    column_width = (die[2] - die[0]) / 2
    bottom_lines = sum(1 for edge, _ in lines if edge == "bottom")
    legend_top = die[1] - tick - 0.6 - bottom_lines * pitch - 2.0
    visible_rows = [(title, members) for title, members in legend_rows if islands or members != ["spare"]]
    for row, (title, members) in enumerate(visible_rows):
        x = die[0] + (row % 2) * column_width
        y = legend_top - (row // 2) * (swatch + 1.4)
        for member in members:
            if member == "spare":
                square = db.DBox(x, y - swatch, x + swatch, y)
                halo_shapes.insert(square)
                mark_shapes.insert(square)
                spare_shapes.insert(square.enlarged(-0.8, -0.8))
            else:
                shapes = unit_shapes[member] if member else grey_shapes
                shapes.insert(db.DBox(x, y - swatch, x + swatch, y))
            x += swatch + 0.5
        legend_text.insert(text_region(title, text_height, x + 1.0, y - swatch / 2, ("left", "centre")))

    # picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for number, name, fill, frame, pattern, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    world = top.dbbox()
    margin = 1.0
    world = db.DBox(world.left - margin, world.bottom - margin, world.right + margin, world.top + margin)
    height_px = round(width_px * world.height() / world.width())
    view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, world, False)
    print(f"floorplan: wrote {png_path}, {width_px} x {height_px} pixels")


if __name__ == "__main__":
    main()
