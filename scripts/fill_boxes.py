#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

FILL_DATATYPE = 22
# GDS layer of each metal's fill, by the name that the technology LEF gives
# the metal
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DEF_UNITS = 1000


def fail(message):
    print(f"fill_boxes: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the block's GDS with its metal fill")
parser.add_argument("--top", help="top cell, when the GDS has several")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LAYOUT
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f"cannot read {arguments.gds}: {error}")
if arguments.top:
    if not layout.has_cell(arguments.top):
        fail(f"no cell {arguments.top} in {arguments.gds}")
    top = layout.cell(arguments.top)
else:
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]
scale = layout.dbu * DEF_UNITS

# FILL BOXES
# The kit's procedures place fill as cells, which the fill stage may keep or
# flatten, so the shapes are taken through the hierarchy. Neither the cells
# nor the SRAMs draw on these layers.
counts = {}
with open(arguments.out, "w") as out:
    out.write(f"# fill boxes of {top.name} in {arguments.gds}, DEF units of {DEF_UNITS} per um\n")
    for name, gds_layer in FILL_LAYERS.items():
        index = layout.find_layer(gds_layer, FILL_DATATYPE)
        count = 0
        shapes = top.begin_shapes_rec(index) if index is not None else None
        while shapes is not None and not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box():
                box = shape.box.transformed(shapes.trans())
            elif (shape.is_polygon() or shape.is_simple_polygon()) and shape.polygon.is_box():
                box = shape.polygon.transformed(shapes.trans()).bbox()
            else:
                fail(f"a shape on {gds_layer}/{FILL_DATATYPE} ({name}) is not a box: {shape}")
            shapes.next()
            corners = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
            if corners[0] >= corners[2] or corners[1] >= corners[3]:
                fail(f"an empty box on {name}: {box}")
            out.write(f"{name} {corners[0]} {corners[1]} {corners[2]} {corners[3]}\n")
            count += 1
        counts[name] = count
    for name, count in counts.items():
        out.write(f"# count {name} {count}\n")

empty = [name for name, count in counts.items() if count == 0]
if empty:
    fail(f"no fill on {', '.join(empty)} in the top cell of {arguments.gds}")
print("fill_boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()) + f", written to {arguments.out}")
