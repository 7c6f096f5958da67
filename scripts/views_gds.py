#!/usr/bin/env python3
# usage: scripts/views_gds.py VIEW_GDS FINAL_GDS FINAL_DEF (run with a Python that has the klayout module)
import filecmp
import re
import sys

import klayout.db as db

view_path, final_path, def_path = sys.argv[1:4]
failures = []

# die of the final DEF
text = open(def_path).read(200000)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

if not filecmp.cmp(view_path, final_path, shallow=False):
    failures.append(f"{view_path} is not the GDS that sign-off judged ({final_path})")

layout = db.Layout()
layout.read(view_path)
tops = [cell.name for cell in layout.top_cells()]
print(f"top cells {' '.join(tops)}")
if tops != ["dnr"]:
    failures.append(f"top cells are {tops}, not dnr alone")
else:
    top = layout.top_cell()
    box = top.dbbox()
    print(f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if any(abs(a - b) > 0.0005 for a, b in zip([box.left, box.bottom, box.right, box.top], die)):
        failures.append(f"bounding box {box} differs from the die {die}")

    # shapes of every metal and cut layer, through the cells and the macros
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end() and count < 1:
            count += 1
            shapes.next()
        if count:
            present[(info.layer, info.datatype)] = True
    print(f"layers with shapes {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(present))}")
    # metal M1 to M9 and their vias as the kit's layer map numbers them
    wanted = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
              "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
    layers = {layer for layer, datatype in present if datatype == 0}
    for name, number in wanted.items():
        if number not in layers:
            failures.append(f"no shapes on {name} (layer {number}/0)")
    print(f"cells {layout.cells()}")

for failure in failures:
    print(f"FAIL {failure}")
print("gds read-back " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
