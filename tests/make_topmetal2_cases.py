#!/usr/bin/env python3
import os
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write_case(path, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    layer = layout.layer(*TOPMETAL2)
    for left, bottom, right, top_edge in boxes:
        top.shapes(layer).insert(kdb.DBox(left, bottom, right, top_edge))
    layout.write(path)


directory = sys.argv[1] if len(sys.argv) > 1 else "build/topmetal2_cases"
os.makedirs(directory, exist_ok=True)

# A 10 um strap with a 2 um line 3 um beside it over 100 um
write_case(os.path.join(directory, "violating.gds"), [
    (0, 0, 10, 200),
    (13, 50, 15, 150),
])

# Near misses of the same rule, each of which must pass
write_case(os.path.join(directory, "clean.gds"), [
    (0, 0, 10, 200), (16, 50, 18, 150),          # 6 um apart
    (100, 0, 110, 200), (113, 0, 115, 40),       # 3 um apart over 40 um
    (200, 0, 205, 200), (208, 0, 210, 200),      # exactly 5 um wide
    (300, 0, 304, 200), (307, 0, 311, 200),      # both narrow
])
print(f"wrote violating.gds and clean.gds in {directory}")
