# Routed lane picture
#
# klayout -b -r flow/lane/routed_png.py -rd gds=GDS -rd png=PNG [-rd width=700]

import os

import pya

gds = globals().get("gds")
png = globals().get("png")

# Raise rather than exit, since klayout returns 0 after sys.exit
if not gds or not png:
    raise RuntimeError("routed_png: give -rd gds=FILE -rd png=FILE")
if not os.path.exists(gds):
    raise RuntimeError(f"routed_png: {gds} does not exist")
width = int(globals().get("width") or 700)

# Routing layers of IHP SG13G2 (GDS layer, colour, stipple), lowest
# first. Metal5 is hatched so that the layers below it show, and the
# TopMetal1 straps are drawn as outlines.
LAYERS = [
    ("Metal2", 10, 0xE0B040, 0),
    ("Metal3", 30, 0x40C040, 0),
    ("Metal4", 50, 0x4080E0, 0),
    ("Metal5", 67, 0xD04070, 5),
    ("TopMetal1", 126, 0xA0A0A0, 1),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#101018")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.set_config("cell-box-color", "#101018")
view.set_config("cell-box-text-color", "#101018")

# Show the routing layers only, at the top level
view.clear_layers()
for name, number, colour, stipple in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"routed_png: {png} ({width} x {height}), {os.path.getsize(png)} bytes")
