import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeregfile_64x64", "fakeregfile_128x64")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
# the kit draws no layout for the register file macros, so they stay empty cells
allow_empty = re.compile(r"fakeregfile_.*")
signal_vias = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def lef_macros(path):
    with open(path) as lef:
        return {line.split()[1] for line in lef if line.startswith("MACRO ")}


# DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so every LEF is given here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + cell_lefs + macro_lefs
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

with open(def_file) as source:
    design = next(line.split()[1] for line in source if line.startswith("DESIGN "))
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells as instances of the kit's layouts
masters = set()
for path in cell_lefs + macro_lefs:
    masters |= lef_macros(path)
used = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in used:
    cell.clear()
for path in cell_gds:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in used if cell.is_empty()]
blank = sorted(name for name in empty if not allow_empty.fullmatch(name))
if blank:
    fail(f"{len(blank)} cells have no layout: {' '.join(blank[:10])}")
print(f"gds: {len(used)} cells placed, {len(empty)} left empty: {' '.join(sorted(empty))}")

# signal vias
# A sample of the vias that the DEF's signal nets place is looked up in the layout, each on its cut layer.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as lyt:
    via_layers = dict((name, (int(layer), int(datatype))) for name, layer, datatype in re.findall(r"'(V\d) : (\d+)/(\d+)'", lyt.read()))

placed_vias = {}
with open(def_file) as source:
    in_nets = False
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+VIA(\d)\d\b", line):
                placed_vias.setdefault(f"V{via}", []).append((int(x), int(y)))

with open(def_file) as source:
    def_units = next(int(line.split()[3]) for line in source if line.startswith("UNITS DISTANCE MICRONS"))
for name in signal_vias:
    points = placed_vias.get(name, [])
    if not points:
        fail(f"no signal vias on {name} in the DEF")
    if name not in via_layers:
        fail(f"the technology's layer map has no {name}")
    index = layout.find_layer(*via_layers[name])
    if index is None:
        fail(f"the layout has no {name} layer")
    sample = points[:: max(1, len(points) // 500)]
    missing = 0
    for x, y in sample:
        spot = pya.DBox(x / def_units - 0.001, y / def_units - 0.001, x / def_units + 0.001, y / def_units + 0.001)
        if top.begin_shapes_rec_touching(index, spot.to_itype(layout.dbu)).at_end():
            missing += 1
    print(f"gds: {name} {len(points)} signal vias, {len(sample) - missing} of {len(sample)} sampled found")
    if missing:
        fail(f"{missing} sampled signal vias on {name} are not in the layout")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        fail(f"a second top cell {cell.name}")
layout.write(gds_file)
print(f"gds: wrote {gds_file}")
