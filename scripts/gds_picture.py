#!/usr/bin/env python3
# draws the routing of a GDS as a PNG: M2 to M7 in solid colours; M8 and M9 carry only the supply straps and are left out
# usage: gds_picture.py GDS PNG [WIDTH]
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# asap7 GDS numbers of the metals, lowest drawn first
metals = [
    ("M2", 20, 0x9ecae1), ("M3", 30, 0x6baed6), ("M4", 40, 0xfd8d3c), ("M5", 50, 0x74c476),
    ("M6", 60, 0x9e9ac8), ("M7", 70, 0xe6550d),
]

view = lay.LayoutView()
index = view.load_layout(gds_file, True)
view.clear_layers()
for name, number, colour in metals:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"gds_picture: {png_file} {width}x{height} from {gds_file}")
