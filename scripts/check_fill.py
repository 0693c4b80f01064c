import argparse
import re
import sys

import klayout.db as db

FILL = 22
# Layer, name and the band along the die's edge that its fill keeps clear (um).
LAYERS = {
    1: ("Activ", 1.5),
    5: ("GatPoly", 1.5),
    8: ("Metal1", 0.42),
    10: ("Metal2", 0.42),
    30: ("Metal3", 0.42),
    50: ("Metal4", 0.42),
    67: ("Metal5", 0.42),
    126: ("TopMetal1", 3.05),
}
BASE_LAYERS = (1, 5)
SHOWN = 5


def lef_sizes(paths, keyword):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == keyword:
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


def read_def(path, site_sizes, macro_sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit("check_fill: FAIL, no UNITS or rectangular DIEAREA in " + path)
    scale = 1.0 / int(units.group(1))
    die_box = db.DBox(*[int(value) * scale for value in die.groups()])

    rows = []
    row = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", re.M)
    for match in row.finditer(text):
        site, x, y, across, up, step_x, step_y = match.groups()
        if site not in site_sizes:
            sys.exit("check_fill: FAIL, site %s of the DEF's rows is in no LEF given" % site)
        width, height = site_sizes[site]
        x0, y0 = int(x) * scale, int(y) * scale
        columns, lines = int(across), int(up)
        right = x0 + (columns - 1) * int(step_x) * scale + width
        top = y0 + (lines - 1) * int(step_y) * scale + height
        rows.append(db.DBox(x0, y0, right, top))

    macros = []
    component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    for match in component.finditer(text):
        name, master, x, y, orient = match.groups()
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) * scale, int(y) * scale
        macros.append((name, db.DBox(x0, y0, x0 + width, y0 + height)))
    return die_box, rows, macros


def main():
    parser = argparse.ArgumentParser(description="Holds a block's fill to its keep-outs.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--site-lef", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    die, rows, macros = read_def(args.def_file, lef_sizes(args.site_lef, "SITE"), lef_sizes(args.macro_lef, "MACRO"))
    if not rows:
        sys.exit("check_fill: FAIL, no rows in " + args.def_file)
    if not macros:
        sys.exit("check_fill: FAIL, no SRAM placed in " + args.def_file)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("check_fill: FAIL, no cell %s in %s" % (args.top, args.gds))
    dbu = layout.dbu

    macro_region = db.Region()
    for _, box in macros:
        macro_region.insert(box.to_itype(dbu))
    row_region = db.Region()
    for box in rows:
        row_region.insert(box.to_itype(dbu))
    row_region.merge()

    faults = []
    lines = []
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL:
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        if fill.is_empty():
            continue
        if info.layer not in LAYERS:
            faults.append("fill on %d/%d, a layer that the block leaves to the chip (%d shapes)" % (info.layer, info.datatype, fill.count()))
            continue
        name, band = LAYERS[info.layer]
        found.add(info.layer)
        inside = db.Region(die.enlarged(-band, -band).to_itype(dbu))

        checks = [("in the %.2f um edge band" % band, fill.not_inside(inside)),
                  ("inside an SRAM outline", fill.overlapping(macro_region))]
        if info.layer in BASE_LAYERS:
            checks.append(("over a standard-cell row", fill.overlapping(row_region)))
        for what, bad in checks:
            bad.merge()
            if bad.is_empty():
                continue
            places = ["(%.3f, %.3f)" % (box.left * dbu, box.bottom * dbu) for box in [polygon.bbox() for polygon in bad.each()][:SHOWN]]
            faults.append("%s fill %s: %d shapes, at %s" % (name, what, bad.count(), ", ".join(places)))
        lines.append("%-9s %8d shapes, band %.2f um" % (name, fill.count(), band))

    for layer, (name, _) in LAYERS.items():
        if layer not in found:
            faults.append("no %s fill (%d/%d)" % (name, layer, FILL))

    text = "\n".join(lines + ["FAULT " + fault for fault in faults]) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)
    if faults:
        print("check_fill: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("check_fill: pass, %d fill layers, %d SRAM outlines, %d rows" % (len(found), len(macros), len(rows)))


if __name__ == "__main__":
    main()
