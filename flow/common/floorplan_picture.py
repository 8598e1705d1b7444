# Draws the top's floorplan as a PNG: the L outline, the tiles, and the top's own cells in the strip,
# the ring and the channel rows.
import os
import tempfile
import klayout.db as db
import klayout.lay as lay

gds = os.environ["GDS"]
png = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "600"))
block = os.environ.get("BLOCK", "pe_tile")

source = db.Layout()
source.read(gds)
top = source.top_cell()

# SHAPES
drawing = db.Layout()
drawing.dbu = source.dbu
frame = drawing.create_cell("floorplan")
tiles = drawing.layer(1, 0)
cells = drawing.layer(2, 0)
outline = drawing.layer(3, 0)
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name == block:
        frame.shapes(tiles).insert(box)
    elif "_ASAP7_75t_" in instance.cell.name and not instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        frame.shapes(cells).insert(box)
boundary = source.find_layer(235, 0)
if boundary is not None:
    for shape in top.shapes(boundary).each():
        frame.shapes(outline).insert(shape.polygon if shape.is_box() or shape.is_polygon() else shape.bbox())
if frame.shapes(tiles).is_empty():
    raise SystemExit(f"no instance of {block} in {gds}")

# PICTURE
with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "floorplan.gds")
    drawing.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(path, True)
    view.max_hier()
    styles = {1: (0xc6dcef, 0x2f5f8f, 0), 2: (0xd08000, 0xd08000, 0), 3: (0xffffff, 0x000000, 1)}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        info = view.cellview(index).layout().get_info(node.layer_index())
        fill, edge, pattern = styles[info.layer]
        node.fill_color = fill
        node.frame_color = edge
        node.dither_pattern = pattern
        node.width = 2 if info.layer == 3 else 1
        if info.layer == 3:
            node.transparent = True
        layer.next()
    view.zoom_fit()
    height = int(width * view.box().height() / max(view.box().width(), 1))
    view.save_image(png, width, height)
