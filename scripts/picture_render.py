# Renders the JSON of scripts/picture_shapes.py as a small PNG.
# klayout -zz -r scripts/picture_render.py -rd shapes=X.json -rd out=Y.png
import json

import pya

with open(shapes) as source:
    groups = json.load(source)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# Drawn in this order, each with its colour and growth. The die is drawn as a frame, and wires are
# widened so that they show at the picture's scale of about half a micron a pixel.
styles = [
    ("die", 0x404040, -1.0),
    ("blocks", 0xd5e0ec, 0.0),
    ("cells", 0x6e6e6e, 0.0),
    ("tree", 0xe8a040, 0.12),
    ("htree", 0xc81414, 0.6),
]
for number, (name, colour, grow) in enumerate(styles, 1):
    region = pya.Region()
    for x0, y0, x1, y1 in groups[name]:
        region.insert(pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu)))
    if grow < 0:
        region = region - region.sized(round(grow / layout.dbu))
    elif grow:
        region = region.merged().sized(round(grow / layout.dbu))
    top.shapes(layout.layer(number, 0)).insert(region)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for number, (name, colour, grow) in enumerate(styles, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour if name != "blocks" else 0x5a7896
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

die = groups["die"][0]
width = 640
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, width, height)
