import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db

FILL = 22
NOFILL = 23
EDGE_SEAL = (39, 0)

# Each procedure of the kit, the layers whose fill the block keeps from it,
# and the band along the die's edge that it leaves empty (um), so that the
# chip's shapes may reach the edge. Activ and GatPoly keep AFil.i's 1.5 um to
# a p-well block edge, which covers the 1.1 um to Activ, GatPoly and
# contacts; Metal1 to Metal5 keep MnFil.c's 0.42 um to wires, and TopMetal1
# the 3.05 um that the procedure itself keeps from TopMetal1.
PROCEDURES = {
    "ActGatP": {"keep": [(1, FILL), (5, FILL)], "band": 1.5},
    "Metal": {"keep": [(8, FILL), (10, FILL), (30, FILL), (50, FILL), (67, FILL)], "band": 0.42},
    "TopMetal": {"keep": [(126, FILL)], "band": 3.05},
}
# Distance between metal fill squares on Metal1 to Metal5 (um), MnFil.b's
# minimum, which the procedure accepts.
METAL_DISTANCE = 0.42
SWITCHES = {"ActGatP": "no_activ", "Metal": "no_metal", "TopMetal": "no_topmetal"}
# Fill layers that the procedures draw and the block leaves to the chip.
DROPPED = [(134, FILL)]


def fail(message):
    print("fill: FAIL, " + message)
    sys.exit(1)


def read_def(path):
    """Die box and SRAM placements (name, master, x, y, orientation) in DEF units."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("no UNITS or rectangular DIEAREA in " + path)
    return int(units.group(1)), [int(v) for v in die.groups()], text


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def macro_boxes(def_text, units, sizes):
    """Each SRAM's outline in um, from its DEF placement and LEF size."""
    boxes = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    for match in pattern.finditer(def_text):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name, master, db.DBox(x0, y0, x0 + w, y0 + h)))
    return boxes


def run_procedure(name, scratch, output, log):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    script = os.path.join(kit, "tech", "scripts", "filler.py")
    # The kit's cell library writes preprocessed modules to the temporary
    # folder under fixed names, so procedures side by side each get their own.
    tmp = os.path.join(os.path.dirname(os.path.abspath(output)), "tmp_" + name)
    os.makedirs(tmp, exist_ok=True)
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit, TMPDIR=tmp)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", "output_file=" + output]

    # The metal procedure takes its distances between fill squares from a
    # dialog, which only a session with a main window shows; in batch mode
    # it keeps 1.5 and 2 um. It runs offscreen with the dialog answered.
    if name == "Metal":
        answer = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_distances.py")
        env.update(QT_QPA_PLATFORM="offscreen", FILL_DISTANCE="%g" % METAL_DISTANCE, FILL_OUTPUT=os.path.abspath(output))
        command = ["klayout", "-n", "sg13g2", "-rm", answer, "-r", script, "-rd", "output_file=" + os.path.abspath(output)]
    for other, switch in SWITCHES.items():
        if other != name:
            command += ["-rd", switch]
    command.append(scratch)
    start = time.time()
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    return name, status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Draws the kit's fill into a block's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAM macros' LEFs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--base-fill", help="a release's filled GDS, whose Activ and GatPoly fill is kept after a metal-only change")
    parser.add_argument("--keep-scratch", action="store_true")
    args = parser.parse_args()
    procedures = dict(PROCEDURES)
    if args.base_fill:
        del procedures["ActGatP"]

    units, die_dbu, def_text = read_def(args.def_file)
    die = db.DBox(die_dbu[0] / units, die_dbu[1] / units, die_dbu[2] / units, die_dbu[3] / units)
    sizes = macro_sizes(args.lef)
    macros = macro_boxes(def_text, units, sizes)
    if not macros:
        fail("no SRAM of %s is placed in %s" % (", ".join(sorted(sizes)) or "the LEFs", args.def_file))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None or top.name != args.top or len(layout.top_cells()) != 1:
        fail("%s has no single top cell %s" % (args.gds, args.top))
    dbu = layout.dbu
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in (FILL, NOFILL) and not top.begin_shapes_rec(index).at_end():
            fail("%s already holds shapes on %d/%d" % (args.gds, info.layer, info.datatype))
        if (info.layer, info.datatype) == EDGE_SEAL and not top.begin_shapes_rec(index).at_end():
            fail("%s already holds a seal ring" % args.gds)

    # FILL REGION
    # Each SRAM's outline is left out together with the strip between it and
    # the nearest edge of the die. The procedures' own spacings keep Activ
    # out of the macros' cores but not out of the empty margin inside their
    # outlines, and a region whose holes touch its edge keeps the temporary
    # ring one polygon.
    keep_out = db.Region()
    for _, _, box in macros:
        gaps = {"left": box.left - die.left, "right": die.right - box.right,
                "bottom": box.bottom - die.bottom, "top": die.top - box.top}
        side = min(gaps, key=gaps.get)
        grown = db.DBox(die.left if side == "left" else box.left, die.bottom if side == "bottom" else box.bottom,
                        die.right if side == "right" else box.right, die.top if side == "top" else box.top)
        keep_out.insert(grown.to_itype(dbu))

    # SCRATCH COPIES
    # The kit's procedures fill only the holes of a seal ring, so each runs on
    # a copy with a temporary ring around its fill region. The ring never
    # reaches the delivered GDS, and nor does the TopMetal2 fill that comes
    # with TopMetal1.
    os.makedirs(args.work, exist_ok=True)
    jobs = []
    regions = {}
    for name, procedure in procedures.items():
        band = procedure["band"]
        region = db.Region(die.enlarged(-band, -band).to_itype(dbu)) - keep_out
        ring = (db.Region(die.enlarged(20.0, 20.0).to_itype(dbu)) - region).merged()
        if ring.count() != 1 or ring.holes().count() != 1:
            fail("the %s fill region does not make a ring with one hole" % name)
        regions[name] = region
        top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)
        scratch = os.path.join(args.work, "scratch_%s.gds" % name)
        output = os.path.join(args.work, "filled_%s.gds" % name)
        if os.path.exists(output):
            os.remove(output)
        layout.write(scratch)
        top.shapes(layout.layer(*EDGE_SEAL)).clear()
        jobs.append((name, scratch, os.path.join(args.work, "filled_%s.gds" % name),
                     os.path.join(args.work, "procedure_%s.log" % name)))

    # THE KIT'S PROCEDURES, side by side
    times = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        for name, status, seconds in pool.map(lambda job: run_procedure(*job), jobs):
            times[name] = seconds
            if status != 0:
                fail("the kit's %s procedure exited %d (see %s)" % (name, status, os.path.join(args.work, "procedure_%s.log" % name)))
            print("fill: %s procedure took %.0f s" % (name, seconds))
    if "Metal" in procedures:
        log = os.path.join(args.work, "procedure_Metal.log")
        if "fill_distances: %g um" % METAL_DISTANCE not in open(log).read():
            fail("the metal procedure ran without the distances given (see %s)" % log)

    # FILL SHAPES INTO THE TOP CELL
    counts = {}
    for name, _, output, _ in jobs:
        filled = db.Layout()
        filled.read(output)
        ftop = filled.cell(args.top)
        if ftop is None:
            fail("%s has no cell %s" % (output, args.top))
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            if info.datatype != FILL:
                continue
            key = (info.layer, info.datatype)
            shapes = db.Region(ftop.begin_shapes_rec(index))
            if key in procedures[name]["keep"]:
                if not shapes.not_inside(regions[name]).is_empty():
                    fail("the %s procedure drew fill outside its region on %d/%d" % (name, *key))
                target = top.shapes(layout.layer(info.layer, FILL))
                target.insert(shapes)
                counts[key] = counts.get(key, 0) + shapes.count()
            elif key not in DROPPED and not shapes.is_empty():
                fail("the %s procedure drew fill on %d/%d, which no procedure here keeps" % (name, *key))
        for key in procedures[name]["keep"]:
            counts.setdefault(key, 0)

    # BASE LAYERS AFTER A METAL-ONLY CHANGE
    # Activ and GatPoly fill lie on the base masks, which the change keeps.
    if args.base_fill:
        base = db.Layout()
        base.read(args.base_fill)
        btop = base.cell(args.top)
        if btop is None:
            fail("%s has no cell %s" % (args.base_fill, args.top))
        for key in PROCEDURES["ActGatP"]["keep"]:
            index = base.find_layer(*key)
            shapes = db.Region(btop.shapes(index)) if index is not None else db.Region()
            top.shapes(layout.layer(*key)).insert(shapes)
            counts[key] = shapes.count()
    if any(counts[key] == 0 for key in counts):
        fail("no fill on " + ", ".join("%d/%d" % key for key in counts if counts[key] == 0))

    layout.write(args.out)
    if not args.keep_scratch:
        for _, scratch, output, _ in jobs:
            os.remove(scratch)
            os.remove(output)
    with open(args.summary, "w") as stream:
        stream.write("# fill shapes in the top cell of %s, by layer\n" % os.path.basename(args.out))
        for key in sorted(counts):
            stream.write("%d/%d %d\n" % (key[0], key[1], counts[key]))
        for name in procedures:
            stream.write("time %s %.0f s\n" % (name, times[name]))
        if args.base_fill:
            stream.write("Activ and GatPoly fill from %s\n" % args.base_fill)
    print("fill: wrote %s, %s" % (args.out, ", ".join("%d/%d: %d" % (k[0], k[1], counts[k]) for k in sorted(counts))))


if __name__ == "__main__":
    main()
