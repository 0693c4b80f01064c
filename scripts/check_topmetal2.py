#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = 134
TOPMETAL2_DRAWING = 0
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"check_topmetal2: {message}", file=sys.stderr)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, when the GDS has several")
parser.add_argument("--allow-drawn", action="store_true",
                    help="TopMetal2 is expected, as in a chip or a test layout")
parser.add_argument("--report", help="write the violations here as well")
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
        names = ", ".join(cell.name for cell in tops) or "none"
        fail(f"{arguments.gds} has top cells {names}; give --top")
    top = tops[0]

dbu = layout.dbu
if dbu <= 0:
    fail("the layout has no database unit")
if top.bbox().empty():
    fail(f"{top.name} in {arguments.gds} is empty")

# SHAPE COUNT
# Every datatype counts here (drawing, pin, fill, slit), since the block may
# draw none of them.
shape_count = 0
datatypes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    datatypes[info.datatype] = count
    shape_count += count

# WIDE LINES AND SPACING
# A line is wide where a 5 um square fits strictly inside it, which is what
# an opening by half the width keeps. Lines of exactly 5 um drop out.
drawing = kdb.Region()
drawing_index = layout.find_layer(TOPMETAL2, TOPMETAL2_DRAWING)
if drawing_index is not None:
    drawing = kdb.Region(top.begin_shapes_rec(drawing_index))
    drawing.merge()

half_width = int(round(WIDTH_UM / 2 / dbu))
wide = drawing.sized(-half_width).sized(half_width) & drawing

space = int(round(SPACE_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
violations = drawing.separation_check(wide, space, False, kdb.Region.Euclidian,
                                      None, run, None)

# REPORT
lines = [
    f"layout     {arguments.gds} ({top.name})",
    f"TopMetal2  {shape_count} shapes"
    + "".join(f", {count} on datatype {datatype}" for datatype, count in sorted(datatypes.items())),
    f"           {drawing.count()} merged drawn polygons, {wide.count()} wider than {WIDTH_UM:g} um",
    f"TM2.bR     {violations.count()} places under {SPACE_UM:g} um beside a wide line over a run of more than {RUN_UM:g} um",
]
for pair in list(violations.each())[:50]:
    box = pair.bbox()
    lines.append(f"           space {pair.distance() * dbu:.3f} um at "
                 f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

failed = []
if violations.count():
    failed.append("TM2.bR")
if shape_count and not arguments.allow_drawn:
    failed.append("TopMetal2 drawn in the block")
lines.append("result     " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))

text = "\n".join(lines)
print(text)
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(text + "\n")
sys.exit(1 if failed else 0)
