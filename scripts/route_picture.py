"""Draws the routed signal metal of a GDS: python3 scripts/route_picture.py GDS PNG"""
import sys

import klayout.lay as lay

# GDS layer of each routing metal, as in the kit's layer map, and its colour
METALS = [
    ("M2", 20, 0x4060ff),
    ("M3", 30, 0x30c030),
    ("M4", 40, 0xff4040),
    ("M5", 50, 0xe0c020),
    ("M6", 60, 0xc040e0),
    ("M7", 70, 0x30d0d0),
]

gds, png = sys.argv[1:3]
view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for name, layer, colour in METALS:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1860)
print(f"wrote {png}")
