"""Routed tile picture."""

import json

import pya

# GDS layer and colour of each routing layer drawn, from the bottom of the
# stack to the top. M1 and M2 are left out, since their rails would cover
# the picture.
LAYERS = [
    ("M3", 30, 0xd6eaf8),
    ("M4", 40, 0x82e0aa),
    ("M5", 50, 0xf0b27a),
    ("M6", 60, 0xc0392b),
]
BAND_LAYER = 1000

view = pya.LayoutView()
view.load_layout(gds, False)
layout = view.active_cellview().layout()
top = layout.top_cell()

# Add the reserved M6 bands from the tile plan, named by klayout's -rd plan=FILE
with open(plan) as plan_file:
    bands = json.load(plan_file)["bands_um"]
side = top.dbbox().right
band_shapes = top.shapes(layout.layer(BAND_LAYER, 0))
for bottom, band_top in bands:
    band_shapes.insert(pya.DBox(0, bottom, side, band_top))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()

# Draw each layer solid over the one below, with the bands hatched on top.
# KLayout draws the last layer of its list on top.
for name, number, colour in [*LAYERS, ("band", BAND_LAYER, 0x000000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 9 if name == "band" else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(top.dbbox().enlarged(1.0, 1.0))
view.save_image(picture, 640, 640)
print(f"Wrote {picture}")
