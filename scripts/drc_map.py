"""Where a detailed-route pass left its markers: by place in the floorplan and by layer.

Run in OpenROAD's Python: openroad -python -no_splash -exit scripts/drc_map.py DATABASE REPORT [REPORT ...]
Each REPORT is a router marker report (reports/NAME_drc.rpt, or one pass's report beside it). A marker is put at the
edge of a macro when its box lies within EDGE um of that macro's outline, and otherwise in the standard-cell area;
the densest 20 um squares of the standard-cell area are listed with the cells in each. A report with a record that
has no box, or no record at all while its size is not zero, stops the script.
"""
import collections
import re
import sys

import odb

EDGE = 2.0
SQUARE = 20.0

RECORD = re.compile(r"^violation type: *(.+)$")
BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = RECORD.match(line.strip())
        if match:
            if kind is not None:
                sys.exit(f"drc_map: {path}: a '{kind}' record has no box")
            kind = match.group(1).strip()
            continue
        match = BOX.search(line)
        if match:
            if kind is None:
                sys.exit(f"drc_map: {path}: a box without a record: {line.strip()}")
            x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
            markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
            kind = None
    if kind is not None:
        sys.exit(f"drc_map: {path}: the last record has no box")
    if text.strip() and not markers:
        sys.exit(f"drc_map: {path}: no marker read from a report that is not empty")
    return markers


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_map.py DATABASE REPORT [REPORT ...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    macros = []
    cells = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append((master.getName(), inst.getName(), box.xMin() / unit, box.yMin() / unit,
                           box.xMax() / unit, box.yMax() / unit))
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells[(int(box.xMin() / unit // SQUARE), int(box.yMin() / unit // SQUARE))] += 1

    for path in sys.argv[2:]:
        markers = read_markers(path)
        places = collections.Counter()
        layers = collections.Counter()
        squares = collections.Counter()
        for kind, layer, x, y in markers:
            layers[(layer, kind)] += 1
            place = None
            for master, name, x1, y1, x2, y2 in macros:
                dx = max(x1 - x, 0.0, x - x2)
                dy = max(y1 - y, 0.0, y - y2)
                if dx <= EDGE and dy <= EDGE:
                    place = f"{master} edge" if dx > 0 or dy > 0 else f"over {master}"
                    break
            if place is None:
                place = "standard-cell area"
                squares[(int(x // SQUARE), int(y // SQUARE))] += 1
            places[place] += 1
        print(f"{path}: {len(markers)} markers")
        for place, count in places.most_common():
            print(f"  {place:28s} {count:7d}")
        print("  by layer and type:")
        for (layer, kind), count in layers.most_common(12):
            print(f"    {layer:4s} {kind:24s} {count:7d}")
        print(f"  densest {SQUARE:.0f} um squares of the standard-cell area (markers, cells):")
        for (i, j), count in squares.most_common(10):
            print(f"    x {i * SQUARE:6.0f} y {j * SQUARE:6.0f}  {count:6d} {cells[(i, j)]:6d}")


main()
