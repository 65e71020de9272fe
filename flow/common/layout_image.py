#!/usr/bin/env python3
"""Draw the routing of a level's final GDS (M2 to M7) as a PNG for the README."""
import sys

import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: layout_image.py GDS PNG WIDTH")
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# GDS layer numbers of M2 to M7; the M8 and M9 supply mesh would hide the rest
shown = {20, 30, 40, 50, 60, 70}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown
    layers.next()

box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels from {gds}")
