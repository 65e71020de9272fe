#!/usr/bin/env python3
"""Draw a routed level from its box list (flow/common/layout_boxes.tcl) as a PNG for the README.

Tiles are light blue, SRAM macros orange, registers dark blue, clock tree cells and clock gates red, hold buffers
green, other standard cells grey, and the M8 and M9 supply straps thin
purple lines along their centres.
"""
import sys

import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: layout_image.py BOXES.txt PNG WIDTH")
boxes_file, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

COLOURS = {
    "tile": 0xffc6dbef, "sram": 0xfffdae61, "cell": 0xffbdbdbd, "hold": 0xff74c476,
    "register": 0xff2171b5, "clock": 0xffd7301f, "M8": 0xffd4b9da, "M9": 0xff9e6ab8,
}
OUTLINE = {"tile": 0xff6baed6, "sram": 0xffd95f0e}
ORDER = ["tile", "sram", "cell", "register", "hold", "clock", "M8", "M9"]

with open(boxes_file) as handle:
    rows = [line.split() for line in handle if line.strip()]
if not rows or rows[0][0] != "die":
    sys.exit(f"layout_image: {boxes_file} does not start with the die")
die = [float(value) for value in rows[0][1:5]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
counts = {kind: 0 for kind in ORDER}
for row in rows[1:]:
    if row[0] not in counts:
        sys.exit(f"layout_image: unknown kind {row[0]}")
    counts[row[0]] += 1

image = lay.PixelBuffer(width, height)
image.fill(0xffffffff)


def pixels(box):
    x0, y0, x1, y1 = box
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - 1 - int((y1 - die[1]) * scale)
    bottom = max(top + 1, height - int((y0 - die[1]) * scale))
    return max(left, 0), min(right, width), max(top, 0), min(bottom, height)


def paint(box, colour, outline=None):
    left, right, top, bottom = pixels(box)
    for x in range(left, right):
        for y in range(top, bottom):
            edge = x in (left, right - 1) or y in (top, bottom - 1)
            image.set_pixel(x, y, outline if outline and edge else colour)


# straps are drawn one pixel wide along their centre, so that the cells under them stay visible
for kind in ORDER:
    for row in rows[1:]:
        if row[0] != kind:
            continue
        x0, y0, x1, y1 = [float(value) for value in row[1:5]]
        if kind in ("M8", "M9"):
            if x1 - x0 < y1 - y0:
                x0 = x1 = (x0 + x1) / 2
            else:
                y0 = y1 = (y0 + y1) / 2
        paint([x0, y0, x1, y1], COLOURS[kind], OUTLINE.get(kind))

image.write_png(png)
print(f"{png}: {width} x {height} pixels, " + ", ".join(f"{counts[kind]} {kind}" for kind in ORDER))
