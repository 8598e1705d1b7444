# Draws a GDS as a PNG with KLayout, metal layers only, for the documents.
import os
import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS"]
png = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "900"))
shown = [int(number) for number in os.environ.get("LAYERS", "30 40 60").split()]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

# ASAP7 GDS layers: M1 19, M2 20, M3 30, M4 40, M5 50, M6 60, M7 70, M8 80, M9 90
colors = {19: 0x9090ff, 20: 0xff6060, 30: 0x40c040, 40: 0xe0a000, 50: 0xa040ff,
          60: 0x00b0b0, 70: 0xff40a0, 80: 0x808080, 90: 0x404040}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    info = view.cellview(index).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    if info is not None and info.layer in shown and info.datatype == 0:
        node.visible = True
        node.fill_color = colors[info.layer]
        node.frame_color = colors[info.layer]
        node.dither_pattern = 1
    else:
        node.visible = False
    layer.next()

view.zoom_fit()
height = int(width * view.box().height() / max(view.box().width(), 1))
view.save_image(png, width, height)
