#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "antenna_case"

# LAYERS
ACTIVE = (1, 0)
GATE_POLY = (5, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)

VIA_SIZE = 0.19
LINE_WIDTH = 0.2
PAD_LENGTH = 0.29


def pin_box(cell, layout, pin):
    """Returns the Metal1 pin shape under the pin's label."""
    label = None
    for shape in cell.shapes(layout.layer(*METAL1_TEXT)).each():
        if shape.is_text() and shape.text_string == pin:
            label = shape.dtext.trans.disp
    if label is None:
        raise SystemExit(f"no {pin} label on {METAL1_TEXT} in {cell.name}")
    for layer in (METAL1_PIN, METAL1):
        for shape in cell.shapes(layout.layer(*layer)).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.dbbox()
                if box.contains(kdb.DPoint(label.x, label.y)):
                    return box
    raise SystemExit(f"no Metal1 shape under the {pin} label of {cell.name}")


def write_case(path, kit, cell_name, pin, line_length):
    source = kdb.Layout()
    source.read(kit)
    kit_cell = source.cell(cell_name)
    if kit_cell is None:
        raise SystemExit(f"no {cell_name} in {kit}")

    layout = kdb.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(TOP)
    copy = layout.create_cell(cell_name)
    copy.copy_tree(kit_cell)
    top.insert(kdb.DCellInstArray(copy.cell_index(), kdb.DTrans()))

    # Via on the pin, Metal2 running north from it
    box = pin_box(copy, layout, pin)
    center = box.center()
    half = VIA_SIZE / 2
    top.shapes(layout.layer(*VIA1)).insert(
        kdb.DBox(center.x - half, center.y - half, center.x + half, center.y + half))
    bottom = center.y - PAD_LENGTH / 2
    length = max(line_length, PAD_LENGTH)
    metal2 = kdb.DBox(center.x - LINE_WIDTH / 2, bottom, center.x + LINE_WIDTH / 2, bottom + length)
    top.shapes(layout.layer(*METAL2)).insert(metal2)
    layout.write(path)

    gate = (kdb.Region(copy.begin_shapes_rec(layout.layer(*GATE_POLY)))
            & kdb.Region(copy.begin_shapes_rec(layout.layer(*ACTIVE))))
    gate_area = gate.area() * layout.dbu ** 2
    return metal2.area(), gate_area


def main():
    parser = argparse.ArgumentParser(description="Writes an antenna case and its clean twin")
    parser.add_argument("out")
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--line-length", type=float, default=1000.0, help="Metal2 line in um")
    parser.add_argument("--kit-gds", default=os.environ.get("CELL_GDS") or os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    args = parser.parse_args()

    # The case holds a copy of a kit cell, so it goes only into a build folder.
    out = pathlib.Path(args.out).resolve()
    build = ROOT / "build"
    if (out == ROOT or ROOT in out.parents) and not (out == build or build in out.parents):
        sys.exit(f"{out} is inside the repository but outside build/, give a build folder")
    out.mkdir(parents=True, exist_ok=True)

    cases = [("antenna_case.gds", args.line_length), ("antenna_clean.gds", 0.0)]
    for name, length in cases:
        metal2_area, gate_area = write_case(out / name, args.kit_gds, args.cell, args.pin, length)
        print(f"{name}: {args.cell}/{args.pin}, Metal2 {metal2_area:.2f} um2 on "
              f"{gate_area:.3f} um2 of gate (ratio {metal2_area / gate_area:.0f}), top {TOP}")


if __name__ == "__main__":
    main()
