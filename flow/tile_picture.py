"""Placed tile picture."""

import pya

# Colour of each group, from the bottom of the stack to the top
COLOURS = {
    "logic": 0xd0d0d0,
    "tap": 0x909090,
    "control": 0x8e44ad,
    "accumulator": 0x27ae60,
    "lane1": 0x1b4f72,
    "lane2": 0x2874a6,
    "lane3": 0x5dade2,
    "lane4": 0xaed6f1,
    "node1": 0x922b21,
    "node2": 0xcb4335,
    "node3": 0xeb984e,
    "node4": 0xf5cba7,
    "strap": 0xd4ac0d,
    "band": 0xff0000,
    "pin": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vru_tile")
numbers = {name: index + 1 for index, name in enumerate(COLOURS)}

# Read the boxes, in um, from the file that klayout's -rd boxes=FILE names
die = None
with open(boxes) as lines:
    for line in lines:
        group, *values = line.split()
        box = pya.DBox(*(float(value) for value in values))
        if group == "die":
            die = box
            continue
        top.shapes(layout.layer(numbers[group], 0)).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()

# Solid fills, with the bands hatched over the cells. KLayout draws the
# first layer of its list on top.
for name, colour in reversed(COLOURS.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5 if name == "band" else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(die.enlarged(1.0, 1.0))
view.save_image(picture, 640, 640)
print(f"Wrote {picture}")
