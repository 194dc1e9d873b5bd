# ============================================================================
# save_image.py : draws a placed level from its boxes
# ============================================================================
# Run as klayout -b -r save_image.py -rd boxes=FILE -rd image=FILE.png.
# Macros are grey, flops blue, buffers and inverters green, other logic
# orange, clock gates purple, taps black, pins red, and a hardened block drawn
# with its own cells has a black frame.

import pya

COLORS = {
    "die": 0x000000, "core": 0x808080, "macro": 0xb0b0b0, "logic": 0xf08030,
    "buffer": 0x40a040, "flop": 0x3060e0, "gate": 0xc000c0, "tap": 0x000000, "pin": 0xe00000,
    "block": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLORS, 1)}

with open(boxes) as handle:
    for entry in handle:
        kind, *corners = entry.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placed"
for number, kind in enumerate(COLORS, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = COLORS[kind]
    properties.frame_color = COLORS[kind]
    properties.dither_pattern = 1 if kind in ("die", "core", "block") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1000)
