#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

FILL_DATATYPE = 22
# GDS layer of each metal's fill, by the name that the technology LEF gives
# the metal
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
METAL_LAYERS = {**FILL_LAYERS, "TopMetal2": 134}
DEF_UNITS = 1000


def fail(message):
    print(f"fill_boxes: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_die(path):
    units = None
    try:
        with open(path) as def_text:
            for line in def_text:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if found:
                    units = int(found.group(1))
                if re.match(r"\s*DIEAREA\b", line):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    break
                if re.match(r"\s*(COMPONENTS|NETS|PINS)\b", line):
                    fail(f"no DIEAREA in the header of {path}")
            else:
                fail(f"no DIEAREA in {path}")
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path} as a DEF: {error}")
    if units is None:
        fail(f"no distance units ahead of the DIEAREA in {path}")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        fail(f"the DIEAREA of {path} is no rectangle: {points}")
    return [round(value * DEF_UNITS / units) for value in (xs[0], ys[0], xs[1], ys[1])]


parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the block's GDS with its metal fill")
parser.add_argument("--top", help="top cell, when the GDS has several")
parser.add_argument("--out", required=True)
parser.add_argument("--sheet", metavar="LAYER", help="add one box over the whole die on this metal, which the block must not draw")
parser.add_argument("--def", dest="def_file", help="routed DEF whose DIEAREA bounds the sheet, else the top cell's extent")
arguments = parser.parse_args()
if arguments.sheet and arguments.sheet not in METAL_LAYERS:
    fail(f"no metal {arguments.sheet} for the sheet, expected one of {', '.join(METAL_LAYERS)}")
if arguments.def_file and not arguments.sheet:
    fail("--def is read only for --sheet")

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

# SHEET
# A grounded plane over the die bounds whatever the chip routes or fills on
# this layer above the block. It only makes sense on a layer that the block
# leaves empty, so a shape of the layer at any datatype stops it.
sheet = None
if arguments.sheet:
    gds_layer = METAL_LAYERS[arguments.sheet]
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == gds_layer and not top.begin_shapes_rec(index).at_end():
            fail(f"{top.name} draws on {arguments.sheet} ({layout.get_info(index)}), so no sheet can lie on it")
    if arguments.def_file:
        sheet = read_die(arguments.def_file)
        source = f"DIEAREA of {arguments.def_file}"
    else:
        bbox = top.bbox()
        sheet = [round(value * scale) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)]
        source = f"extent of {top.name}"
    if sheet[0] >= sheet[2] or sheet[1] >= sheet[3]:
        fail(f"an empty die from the {source}: {sheet}")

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

    if sheet:
        out.write(f"# sheet {arguments.sheet} over the {source}\n")
        out.write(f"{arguments.sheet} {sheet[0]} {sheet[1]} {sheet[2]} {sheet[3]}\n")
        counts[arguments.sheet] = 1

    for name, count in counts.items():
        out.write(f"# count {name} {count}\n")

empty = [name for name in FILL_LAYERS if counts[name] == 0]
if empty:
    fail(f"no fill on {', '.join(empty)} in the top cell of {arguments.gds}")
print("fill_boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()) + f", written to {arguments.out}")
