import argparse
import sys

import klayout.db as db

WINDOW_UM = 800.0
STEP_UM = 400.0

# Layer, the drawn, fill and mask datatypes it counts, and the slits it leaves out.
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], []),
    ("GatPoly", [(5, 0), (5, 22)], []),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)]),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)]),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)]),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)]),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)]),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)]),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)]),
]

# The kit's density rules: name, layer, global or window, and the bound in %.
RULES = [
    ("AFil.g", "Activ", "global", "min", 35), ("AFil.g1", "Activ", "global", "max", 55),
    ("AFil.g2", "Activ", "window", "min", 25), ("AFil.g3", "Activ", "window", "max", 65),
    ("GFil.g", "GatPoly", "global", "min", 15),
    ("M1.j", "Metal1", "global", "min", 35), ("M1.k", "Metal1", "global", "max", 60),
]
for number in range(2, 6):
    RULES += [("M%d.j" % number, "Metal%d" % number, "global", "min", 35),
              ("M%d.k" % number, "Metal%d" % number, "global", "max", 60)]
for number in range(1, 6):
    RULES += [("M%dFil.h" % number, "Metal%d" % number, "window", "min", 25),
              ("M%dFil.k" % number, "Metal%d" % number, "window", "max", 75)]
RULES += [("TM1.c", "TopMetal1", "global", "min", 25), ("TM1.d", "TopMetal1", "global", "max", 70),
          ("TM2.c", "TopMetal2", "global", "min", 25), ("TM2.d", "TopMetal2", "global", "max", 70)]


def starts(low, high):
    """Window origins along one axis, with one more flush with the far edge."""
    if high - low <= WINDOW_UM:
        return [low]
    origins = []
    position = low
    while position + WINDOW_UM <= high + 1e-6:
        origins.append(position)
        position += STEP_UM
    if origins[-1] + WINDOW_UM < high - 1e-6:
        origins.append(high - WINDOW_UM)
    return origins


def densities(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit("density_table: no top cell %s in %s" % (top_name, path))
    dbu = layout.dbu
    boundary = layout.find_layer(189, 0)
    if boundary is not None and not top.begin_shapes_rec(boundary).at_end():
        chip = db.Region(top.begin_shapes_rec(boundary)).merged()
    else:
        chip = db.Region(top.bbox())
    chip_box = chip.bbox()
    chip_area = chip.area()
    windows = []
    for x in starts(chip_box.left * dbu, chip_box.right * dbu):
        for y in starts(chip_box.bottom * dbu, chip_box.top * dbu):
            window = db.Region(db.DBox(x, y, x + WINDOW_UM, y + WINDOW_UM).to_itype(dbu)) & chip
            windows.append(((x, y), window, window.area()))

    figures = {}
    for name, parts, slits in LAYERS:
        region = db.Region()
        for layer, datatype in parts:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        for layer, datatype in slits:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index))
        region = (region & chip).merged()
        total = 100.0 * region.area() / chip_area
        local = [(100.0 * (region & window).area() / area, origin) for origin, window, area in windows]
        figures[name] = (total, min(local), max(local))
        print("density_table: %s %s %.2f%%" % (path, name, total), file=sys.stderr)
    return figures, chip_area * dbu * dbu, len(windows)


def main():
    parser = argparse.ArgumentParser(description="Tabulates the kit's density rules for a GDS, before and after fill.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, area, count = densities(args.before, args.top)
    after, _, _ = densities(args.after, args.top)
    lines = ["# chip area %.0f um2, %d windows of %.0f um stepped %.0f um" % (area, count, WINDOW_UM, STEP_UM),
             "rule\tlayer\tkind\tbound\tbefore\tafter\tafter_passes"]
    for rule, layer, kind, side, bound in RULES:
        values = []
        for figures in (before, after):
            total, lowest, highest = figures[layer]
            values.append(total if kind == "global" else (lowest[0] if side == "min" else highest[0]))
        passes = values[1] >= bound if side == "min" else values[1] <= bound
        lines.append("%s\t%s\t%s\t%s %d%%\t%.2f\t%.2f\t%s" % (rule, layer, kind, side, bound, values[0], values[1], "yes" if passes else "no"))
    lines.append("layer\tworst_window_before\tat_um\tworst_window_after\tat_um")
    for name, _, _ in LAYERS:
        low_before = before[name][1]
        low_after = after[name][1]
        lines.append("%s\t%.2f\t(%.0f, %.0f)\t%.2f\t(%.0f, %.0f)" % (name, low_before[0], *low_before[1], low_after[0], *low_after[1]))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
