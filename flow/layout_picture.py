import os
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
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(width * 0.625)
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("picture: wrote", os.environ["PICTURE_PNG"])
