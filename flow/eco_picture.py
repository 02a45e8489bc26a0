import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import colour, fail, lef_sizes, plain, read_def, text_region  # noqa: E402

# what the picture tells apart
groups = [
    ("ECO gates", re.compile(r"^eco1_"), "#d62020"),
    ("drop counters", re.compile(r"^u_counters\.drops_q\["), "#1f5fbf"),
    ("other counters", re.compile(r"^u_counters\."), "#8fb4ee"),
    ("read data and read address", re.compile(r"^u_csr\.(rdata_q|ar_word_q)\["), "#8f7d0c"),
    ("register block", re.compile(r"^u_csr\."), "#e8d97a"),
]
other = "#d0d0d0"
ignored_masters = re.compile(r"^(FILLER|TAPCELL|DECAP)")
margin = 4.0


def main():
    def_path = os.environ["PICTURE_DEF"]
    png_path = os.environ["PICTURE_PNG"]
    width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
    sizes, _ = lef_sizes(os.path.join(os.environ["PLATFORM_DIR"], "lef"))
    design = read_def(def_path)
    scale = 1.0 / design["units"]

    boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if ignored_masters.match(master):
            continue
        if master not in sizes:
            fail(f"component {name}: master {master} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = next((index for index, (_, pattern, _) in enumerate(groups) if pattern.match(plain(name))), None)
        boxes.append((group, (x * scale, y * scale, x * scale + width, y * scale + height)))

    # the window holds every ECO gate and the registers that it reads or feeds
    focus = [box for group, box in boxes if group in (0, 1, 3)]
    if not any(group == 0 for group, _ in boxes):
        fail("no ECO gate in the DEF")
    window = db.DBox(min(b[0] for b in focus) - margin, min(b[1] for b in focus) - margin,
                     max(b[2] for b in focus) + margin, max(b[3] for b in focus) + margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design["name"])
    hues = [other] + [hue for _, _, hue in groups]
    layers = [layout.layer(number + 1, 0) for number in range(len(hues))]
    counts = [0] * len(hues)
    for group, box in sorted(boxes, key=lambda item: -1 if item[0] is None else -item[0]):
        index = 0 if group is None else group + 1
        shape = db.DBox(*box)
        if shape.overlaps(window):
            top.shapes(layers[index]).insert(shape)
            counts[index] += 1

    # legend below the window
    text_layer = layout.layer(len(hues) + 1, 0)
    swatch = 1.2
    y = window.bottom - 1.5
    for index, (title, _, _) in enumerate(groups):
        x = window.left
        row = y - index * (swatch + 0.8)
        top.shapes(layers[index + 1]).insert(db.DBox(x, row - swatch, x + swatch, row))
        top.shapes(text_layer).insert(text_region(title, swatch, x + swatch + 0.5, row - swatch / 2, ("left", "centre")))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for number, hue in enumerate(hues + ["#000000"]):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = colour(hue)
        node.frame_color = colour("#606060") if number else colour(hue)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    world = top.dbbox().enlarged(1.0, 1.0)
    height_px = round(width_px * world.height() / world.width())
    view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, world, False)
    print(f"eco picture: {counts[1]} ECO gates in a window of {window.width():.1f} x {window.height():.1f} um, "
          f"wrote {png_path}")
    if counts[1] == 0:
        fail("the window shows no ECO gate")


if __name__ == "__main__":
    main()
