#!/usr/bin/env python3
"""Draw the placed cells of a box list as a small PNG, with registers coloured by their top-level instance."""
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: image.py BOXES.txt PNG")

# each line: x0 y0 x1 y1 in um, the instance and its master; the first line is the die
with open(sys.argv[1]) as handle:
    lines = [line.split() for line in handle if line.strip()]
die = [float(value) for value in lines[0][:4]]
cells = lines[1:]

width = 900
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1

palette = [0xff1f77b4, 0xffff7f0e, 0xff2ca02c, 0xffd62728, 0xff9467bd, 0xff8c564b, 0xffe377c2, 0xff17becf]
colours = {}
image = lay.PixelBuffer(width, height)
image.fill(0xffffffff)

colours[""] = 0xffb0b0b0
for x0, y0, x1, y1, name, master in cells:
    group = ""
    if master.startswith(("SDF", "DFF")):
        group = name.split(".")[0] if "." in name else "tile"
    if group not in colours:
        colours[group] = palette[(len(colours) - 1) % len(palette)]
    left = int((float(x0) - die[0]) * scale)
    right = max(left + 1, int((float(x1) - die[0]) * scale))
    top = height - 1 - int((float(y1) - die[1]) * scale)
    bottom = height - 1 - int((float(y0) - die[1]) * scale)
    for x in range(max(left, 0), min(right, width)):
        for y in range(max(top, 0), min(bottom + 1, height)):
            image.set_pixel(x, y, colours[group])

image.write_png(sys.argv[2])
print(" ".join(f"{group or 'other cells'}={colour & 0xffffff:06x}" for group, colour in colours.items()))
