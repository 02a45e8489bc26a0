"""usage: drc_windows.py --def ROUTED.def (--lef MACRO.lef)... [--drawn FOLDER]... FOLDER...

A --drawn folder holds a run stopped once its windows were written, whose windows are drawn
but not judged."""
import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}
MARGIN_UM = 1.0
MACRO_WORDS = {
    "fakeregfile_64x64": "over the state macros",
    "fakeregfile_128x64": "over the output FIFO macros",
}


class Failure(Exception):
    pass


def read_die_and_macros(def_path):
    die = None
    scale = None
    macros = []
    in_components = False
    with open(def_path) as text:
        for line in text:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Failure(f"{def_path}: DIEAREA is not a rectangle")
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "fakeregfile" in line:
                found = re.match(r"\s*- (\S+) (fakeregfile\S*) .*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found:
                    raise Failure(f"{def_path}: unparsed macro line: {line.strip()}")
                name, master, _, x, y, orientation = found.groups()
                macros.append((name, master, int(x), int(y), orientation))
    if scale is None or die is None or not in_components:
        raise Failure(f"{def_path}: no UNITS, DIEAREA or COMPONENTS")
    if not macros:
        raise Failure(f"{def_path}: no fakeregfile macros among the components")
    x1, y1, x2, y2 = (value / scale for value in die)
    return (x1, y1, x2, y2), [(name, master, x / scale, y / scale, orientation) for name, master, x, y, orientation in macros]


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def macro_boxes(macros, sizes):
    boxes = []
    for name, master, x, y, orientation in macros:
        if master not in sizes:
            raise Failure(f"no LEF size for macro master {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, (x, y, x + width, y + height)))
    return boxes


def via_extent(gds_path):
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for index, layer in enumerate(VIA_LAYERS):
        layers.map(db.LayerInfo(layer, 0), index)
    options.set_layer_map(layers, False)
    layout = db.Layout()
    try:
        layout.read(str(gds_path), options)
    except RuntimeError as error:
        raise Failure(f"{gds_path}: unreadable ({error})")
    if len(layout.top_cells()) != 1 or layout.top_cell().child_instances():
        raise Failure(f"{gds_path}: expected one flat top cell")
    extent = db.Box()
    for index in layout.layer_indexes():
        extent += layout.top_cell().bbox_per_layer(index)
    if extent.empty():
        raise Failure(f"{gds_path}: no via on {', '.join(VIA_LAYERS.values())}")
    extent = extent.to_dtype(layout.dbu)
    return extent.left, extent.bottom, extent.right, extent.top


class Grid:
    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / WINDOW_UM - 1e-9)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def box(self, column, row):
        x = self.x0 + column * self.width
        y = self.y0 + row * self.height
        return x, y, x + self.width, y + self.height

    # A window's file holds every shape that touches its cell grown by a small halo, so its
    # vias lie within that grown cell. Vias wider than twice the margin fit exactly one cell.
    def locate(self, extent, gds_path):
        columns = [column for column in range(self.columns)
                   if self.box(column, 0)[0] - MARGIN_UM <= extent[0] and extent[2] <= self.box(column, 0)[2] + MARGIN_UM]
        rows = [row for row in range(self.rows)
                if self.box(0, row)[1] - MARGIN_UM <= extent[1] and extent[3] <= self.box(0, row)[3] + MARGIN_UM]
        if len(columns) != 1 or len(rows) != 1:
            raise Failure(f"{gds_path}: vias span {format_box(extent)}, which fits {len(columns)} columns "
                          f"and {len(rows)} rows of the grid")
        return columns[0], rows[0]


def format_box(box):
    return "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*box)


def read_windows(folder, grid):
    drc = Path(folder) / "drc"
    paths = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not paths:
        raise Failure(f"{folder}: no window GDS files in {drc}")
    windows = {}
    for path in paths:
        place = grid.locate(via_extent(path), path)
        if place in windows:
            raise Failure(f"{folder}: {path.name} and {windows[place].name} are both window {place}")
        windows[place] = path
    return windows


def read_verdict(folder, windows, grid):
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        raise Failure(f"{folder}: no report.json")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
        inputs = report["inputs"]
        status = check["status"]
        violations = check["figures"]["drc_violations"]["value"]
        stock = check["figures"].get("drc_stock_markers", {}).get("value")
        seconds = check.get("seconds")
        notes = check.get("notes", [])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path}: no drc verdict ({error!r})")
    if status not in ("pass", "fail"):
        raise Failure(f"{folder}: drc status is {status}")

    sample = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    sample = [found for found in sample if found]
    if len(sample) != 1:
        raise Failure(f"{folder}: no note of the windows sampled")
    drawn, total = (int(value) for value in sample[0].groups())
    if total != grid.columns * grid.rows:
        raise Failure(f"{folder}: the die has {total} windows, the grid {grid.columns} x {grid.rows}")
    if drawn != len(windows):
        raise Failure(f"{folder}: {drawn} windows sampled, {len(windows)} window files")

    for path in windows.values():
        results = path.with_suffix(".lyrdb")
        if not results.is_file() or "</report-database>" not in results.read_text()[-200:]:
            raise Failure(f"{folder}: {path.name} has no complete result {results.name}")
    layouts = {name: digest for name, digest in inputs.items() if name.endswith((".def", ".gds"))}
    if sorted(name[-4:] for name in layouts) != [".def", ".gds"]:
        raise Failure(f"{report_path}: inputs name {len(layouts)} DEF and GDS files, expected one of each")
    return status, violations, stock, seconds, layouts


def run_seed(folder):
    found = re.search(r"seed[-_]?(\d+)$", Path(folder).resolve().name)
    return found.group(1) if found else "default"


def describe(column, row, grid, boxes):
    x1, y1, x2, y2 = grid.box(column, row)
    covered = [(name, master) for name, master, (mx1, my1, mx2, my2) in boxes
               if mx1 < x2 and mx2 > x1 and my1 < y2 and my2 > y1]
    if covered:
        master = covered[0][1]
        return MACRO_WORDS.get(master, f"over the {master} macros"), [name for name, _ in covered]
    vertical = "bottom" if row == 0 else "top" if row == grid.rows - 1 else None
    horizontal = "left" if column == 0 else "right" if column == grid.columns - 1 else None
    if vertical and horizontal:
        return f"{'lower' if row == 0 else 'upper'} {horizontal} corner", []
    if vertical or horizontal:
        return f"{vertical or horizontal} edge", []
    return "core", []


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--drawn", action="append", default=[])
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    die, macros = read_die_and_macros(arguments.def_path)
    boxes = macro_boxes(macros, read_macro_sizes(arguments.lef))
    grid = Grid(die)
    print(f"drc_windows: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {grid.columns} x {grid.rows} windows "
          f"of {grid.width:.3f} x {grid.height:.3f} um, {len(boxes)} macros")

    # judged runs
    def_digest = hashlib.sha256(Path(arguments.def_path).read_bytes()).hexdigest()
    gds_digests = {}
    judged = {}
    failures = []
    print(f"{'run':<36} {'seed':>7} {'windows':>7} {'new':>4} {'union':>5} {'violations':>10} {'stock':>6} {'minutes':>7}  drc")
    for folder in arguments.folders:
        windows = read_windows(folder, grid)
        status, violations, stock, seconds, layouts = read_verdict(folder, windows, grid)
        for name, digest in layouts.items():
            if name.endswith(".def") and digest != def_digest:
                failures.append(f"{folder}: judged another DEF than {arguments.def_path}")
            if name.endswith(".gds"):
                gds_digests.setdefault(digest, folder)
        new = [place for place in windows if place not in judged]
        for place in windows:
            judged.setdefault(place, run_seed(folder))
        minutes = f"{seconds / 60:.1f}" if seconds is not None else "-"
        print(f"{folder:<36} {run_seed(folder):>7} {len(windows):>7} {len(new):>4} {len(judged):>5} "
              f"{violations:>10} {stock if stock is not None else '-':>6} {minutes:>7}  {status}")
        if status != "pass" or violations:
            failures.append(f"{folder}: drc {status} with {violations} violations")

    if len(gds_digests) > 1:
        failures.append(f"the runs judged {len(gds_digests)} different GDS files: {', '.join(gds_digests.values())}")

    # stopped runs
    drawn = {}
    for folder in arguments.drawn:
        windows = read_windows(folder, grid)
        new = [place for place in windows if place not in judged and place not in drawn]
        for place in new:
            drawn[place] = run_seed(folder)
        print(f"{folder:<36} {run_seed(folder):>7} {len(windows):>7} {len(new):>4} {len(judged) + len(drawn):>5} "
              f"{'-':>10} {'-':>6} {'-':>7}  drawn, not judged")

    # windows never judged
    never = [(column, row) for row in range(grid.rows) for column in range(grid.columns) if (column, row) not in judged]
    print(f"\n{len(judged)} of {grid.columns * grid.rows} windows judged, {len(never)} never judged")
    groups = {}
    for column, row in never:
        place, names = describe(column, row, grid, boxes)
        groups.setdefault(place, []).append((column, row, names))
    for place in sorted(groups, key=lambda name: (name == "core", name)):
        print(f"\n{place}: {len(groups[place])}")
        for column, row, names in groups[place]:
            note = f"  drawn by seed {drawn[(column, row)]}" if (column, row) in drawn else ""
            inside = f"  {', '.join(names)}" if names else ""
            print(f"  column {column:>2} row {row:>2}  {format_box(grid.box(column, row))} um{inside}{note}")

    if failures:
        for failure in failures:
            print(f"drc_windows: FAIL {failure}")
        return 1
    print(f"\ndrc_windows: PASS {len(arguments.folders)} runs with 0 violations")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"drc_windows: FAIL {error}")
        sys.exit(1)
