#!/usr/bin/env python3
"""Print the RTL files, include folders or top of a design JSON for make and the synthesis script."""
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "inc", "top"):
    sys.exit("usage: design_files.py DESIGN.json files|inc|top")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

value = design.get(sys.argv[2]) or []
print(value if isinstance(value, str) else " ".join(value))
