#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_layer_diff: FAIL, {message}")
    sys.exit(1)


# LAYER NAMES
# Names from the kit's layer properties, as LAYER.PURPOSE; a pair that they
# lack goes by its numbers.
def read_names(path):
    with open(path) as properties:
        text = properties.read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source and name.group(1):
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    if not names:
        fail(f"no layers in {path}")
    return names


def read_stream(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Names the GDS layers whose shapes differ between two streams.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--allowed", nargs="*", default=None,
                        help="layers whose drawn shapes may differ, or LAYER.PURPOSE; any other layer or purpose that differs fails")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = read_names(arguments.layers)
    after, after_top = read_stream(arguments.after)
    before, before_top = read_stream(arguments.before)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")

    # Each layer is compared flat, through a shape store that keeps the cell
    # hierarchy, so unchanged cells cost little.
    pairs = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in sorted(pairs):
        regions = []
        texts = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                texts.append(set())
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            labels = set()
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_text():
                    text = shape.text.transformed(iterator.trans())
                    labels.add((text.string, text.x, text.y))
                iterator.next()
            texts.append(labels)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        label_changes = len(texts[0] ^ texts[1])
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        rows.append((name, layer, datatype, difference.count(), area, label_changes))

    differing = [row for row in rows if row[3] or row[5]]
    with open(arguments.report, "w") as report:
        report.write(f"{'layer':<16}{'gds':>8}{'shapes':>10}{'area um2':>14}{'labels':>8}\n")
        for name, layer, datatype, count, area, labels in rows:
            report.write(f"{name:<16}{f'{layer}/{datatype}':>8}{count:>10}{area:>14.3f}{labels:>8}\n")
    for name, layer, datatype, count, area, labels in differing:
        print(f"gds_layer_diff: {name} ({layer}/{datatype}) differs: {count} shapes of difference, {area:.3f} um2, {labels} labels")
    masks = sorted({row[0] for row in differing})
    print(f"gds_layer_diff: {len(rows)} layers compared, {len(differing)} differ: {' '.join(masks) if masks else 'none'}")
    if arguments.allowed is not None:
        others = [name for name in masks if name not in arguments.allowed
                  and not (name.endswith(".drawing") and name[:-len(".drawing")] in arguments.allowed)]
        if others:
            fail(f"layers outside the allowed list differ: {' '.join(others)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
