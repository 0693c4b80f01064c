import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spares_picture import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PANELS = [("Metal2", 10, (200, 30, 30), (245, 170, 170)), ("Metal3", 30, (20, 130, 20), (160, 220, 160)),
          ("Activ and GatPoly", 1, (60, 60, 200), (170, 170, 245))]
GAP = 12


def main():
    parser = argparse.ArgumentParser(description="Picture of a block's wires and fill in a window, one panel a layer.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"))
    parser.add_argument("--outline", nargs=4, type=float, action="append", default=[],
                        metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"), help="a macro outline to draw, um")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("fill_picture: no cell %s in %s" % (args.top, args.gds))
    dbu = layout.dbu
    left, bottom, right, upper = args.window
    window = db.DBox(left, bottom, right, upper).to_itype(dbu)
    panel_width = int((right - left) * args.scale)
    height = int((upper - bottom) * args.scale)
    width = len(PANELS) * panel_width + (len(PANELS) - 1) * GAP
    pixels = [BACKGROUND] * (width * height)

    def paint(offset, box, colour):
        x0 = max(0, int((box.left * dbu - left) * args.scale))
        x1 = min(panel_width, int((box.right * dbu - left) * args.scale))
        y0 = max(0, int((upper - box.top * dbu) * args.scale))
        y1 = min(height, int((upper - box.bottom * dbu) * args.scale))
        for y in range(y0, y1):
            row = y * width + offset
            for x in range(x0, x1):
                pixels[row + x] = colour

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)

    for number, (name, layer, wire, fill) in enumerate(PANELS):
        offset = number * (panel_width + GAP)
        drawn = region(layer, 0)
        filled = region(layer, 22)
        if layer == 1:
            filled += region(5, 22)
        if filled.is_empty() and layer != 1:
            sys.exit("fill_picture: no %s fill in the window" % name)
        for shape_region, colour in ((filled, fill), (drawn, wire)):
            for polygon in shape_region.merged().decompose_trapezoids_to_region().each():
                paint(offset, polygon.bbox(), colour)
        for outline in args.outline:
            box = db.DBox(*outline).to_itype(dbu)
            for edge in (db.Box(box.left, box.bottom, box.right, box.bottom + int(0.3 / dbu)),
                         db.Box(box.left, box.top - int(0.3 / dbu), box.right, box.top),
                         db.Box(box.left, box.bottom, box.left + int(0.3 / dbu), box.top),
                         db.Box(box.right - int(0.3 / dbu), box.bottom, box.right, box.top)):
                paint(offset, edge, OUTLINE)
    write_png(args.out, width, height, pixels)
    print("fill_picture: wrote %s, %d by %d pixels" % (args.out, width, height))


if __name__ == "__main__":
    main()
