import os

import klayout.db as db
import klayout.lay as lay

# metal layers of the kit's layer map, M1 to M7, each drawn in its own colour
colours = {19: 0x606060, 20: 0x3060ff, 30: 0x30c060, 40: 0xff9020, 50: 0xe03030, 60: 0xb050ff, 70: 0x20d0e0}

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    shown = props.source_datatype == 0 and props.source_layer in colours
    props.visible = shown
    if shown:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0
    layers.next()
# spare islands from the spare stage's record, each ringed in white
spares = os.environ.get("PICTURE_SPARES", "")
if spares:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    ring_layer = layout.layer(db.LayerInfo(999, 0))
    margin = 1.5
    width_ring = 0.6
    islands = 0
    with open(spares) as record:
        for line in record:
            words = line.split()
            if not words or words[0] != "island":
                continue
            x0 = int(words[6]) / 1000.0 - margin
            y0 = int(words[7]) / 1000.0 - margin
            x1 = x0 + 2.7 + 2 * margin
            y1 = y0 + 0.54 + 2 * margin
            centre = (y0 + y1) / 2
            y0, y1 = centre - (x1 - x0) / 2, centre + (x1 - x0) / 2
            outer = db.Region(db.Box(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)))
            inner = db.Region(db.Box(db.DBox(x0 + width_ring, y0 + width_ring, x1 - width_ring,
                                             y1 - width_ring).to_itype(layout.dbu)))
            top.shapes(ring_layer).insert(outer - inner)
            islands += 1
    if islands == 0:
        raise SystemExit(f"picture: FAIL no island in {spares}")
    props = lay.LayerPropertiesNode()
    props.source = "999/0"
    props.fill_color = 0xffffff
    props.frame_color = 0xffffff
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print("picture:", islands, "spare islands ringed")
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(width * 0.625)
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("picture: wrote", os.environ["PICTURE_PNG"])
