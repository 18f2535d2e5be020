#!/usr/bin/env python3
"""Renders the routed GDS of abf to a PNG picture, for runs/abf_routed.png.

Usage: python3 scripts/gds_image.py LAYOUT.gds PICTURE.png [--width PIXELS]
"""
import argparse
import sys

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    sys.exit("gds_image: the klayout module is missing; run it with $PYTHON_EXE")

# LAYERS: GDS layer and datatype, colour; later entries are drawn on top
STYLE = [
    ((8, 0), 0x3060c0),     # Metal1
    ((10, 0), 0x30a040),    # Metal2
    ((30, 0), 0xc09020),    # Metal3
    ((50, 0), 0xc04040),    # Metal4
    ((67, 0), 0x8040b0),    # Metal5
    ((126, 0), 0x606060),   # TopMetal1
]

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.layout)
top = layout.top_cell()
box = top.dbbox()
if box.empty():
    sys.exit(f"gds_image: {arguments.layout} has no shapes")

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.layout, True)
view.clear_layers()
drawn = 0
for (layer, datatype), colour in STYLE:
    if layout.find_layer(layer, datatype) is None:
        continue
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
    drawn += 1
if drawn == 0:
    sys.exit("gds_image: none of the routing layers is in the layout")
view.max_hier()
view.zoom_box(box)
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.picture, arguments.width, height)
print(f"wrote {arguments.picture} ({arguments.width} x {height})")
