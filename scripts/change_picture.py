#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import Unreadable, read_lefs  # noqa: E402
from spares_picture import write_png  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
INSIDE = (245, 245, 245)
SPARE = (245, 180, 180)
USED = (150, 0, 0)
LAYERS = {"Metal1": (60, 60, 220), "Metal2": (220, 40, 40), "Metal3": (30, 150, 30),
          "Metal4": (230, 140, 0), "Metal5": (160, 40, 180)}


def read_def(path, wanted):
    """Cell places and the routed segments of the wanted nets."""
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    start, end = text.index("\nNETS"), text.index("\nEND NETS")
    routes = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        segments = set()
        body = match.group(2)
        routed = body.find("+ ROUTED")
        for part in re.split(r"\s(?:NEW|\+ ROUTED)\s", " " + body[routed:]) if routed >= 0 else []:
            words = part.split()
            if not words or words[0] not in LAYERS:
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for first, second in zip(points, points[1:]):
                segments.add((words[0], first, second))
            if len(points) == 1:
                segments.add((words[0], points[0], points[0]))
        routes[name] = segments
    return cells, routes


def main():
    parser = argparse.ArgumentParser(description="Picture of a metal-only change: used spares and its new wires.")
    parser.add_argument("--before", required=True, help="DEF of the release")
    parser.add_argument("--after", required=True, help="DEF with the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True, help="the change stage's report of its nets")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--reach", type=float, default=250.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        _, macros = read_lefs(arguments.lef)
        used = [line.split("#", 1)[0].strip() for line in open(arguments.used)]
        used = [name for name in used if name]
        nets = [match.group(2) for match in re.finditer(r"^(routed again|branch added) (\S+)$", open(arguments.report).read(), re.M)]
        if not used or not nets:
            raise Unreadable("no used spares or no changed nets")
        wanted = {name.replace("\\", "") for name in nets}
        _, before = read_def(arguments.before, wanted)
        cells, after = read_def(arguments.after, wanted)
    except (OSError, ValueError, Unreadable) as error:
        sys.exit(f"change_picture: FAIL, {error}")
    missing = [name for name in used if name not in cells]
    if missing:
        sys.exit(f"change_picture: FAIL, used spares not in the layout: {' '.join(missing)}")

    # FRAME
    # The used spares and every new segment within the reach of them.
    spots = [cells[name][1:3] for name in used]
    middle = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    new = {name: after.get(name, set()) - before.get(name, set()) for name in wanted}
    near = [point for segments in new.values() for _, first, second in segments for point in (first, second)
            if abs(point[0] - middle[0]) <= arguments.reach and abs(point[1] - middle[1]) <= arguments.reach]
    corners = spots + near
    x0 = min(x for x, _ in corners) - 15
    y0 = min(y for _, y in corners) - 15
    x1 = max(x for x, _ in corners) + 15
    y1 = max(y for _, y in corners) + 15
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [BACKGROUND] * (arguments.width * height)

    def fill(bx0, by0, bx1, by1, colour, grow=0):
        left = max(0, int((bx0 - x0) * scale) - grow)
        right = min(arguments.width - 1, int((bx1 - x0) * scale) + grow)
        top = max(0, int((y1 - by1) * scale) - grow)
        bottom = min(height - 1, int((y1 - by0) * scale) + grow)
        for y in range(top, bottom + 1):
            if left <= right:
                pixels[y * arguments.width + left:y * arguments.width + right + 1] = [colour] * (right - left + 1)

    # CELLS
    for name, (master, x, y, orient) in cells.items():
        if master not in macros or x > x1 or y > y1:
            continue
        width, height_cell = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height_cell = height_cell, width
        if x + width < x0 or y + height_cell < y0:
            continue
        fill(x, y, x + width, y + height_cell, CELL)
        spare = name.startswith(used[0].split("_")[0] + "_") and "_tie" not in name
        fill(x + 0.25, y + 0.25, x + width - 0.25, y + height_cell - 0.25, SPARE if spare else INSIDE)
    for name in used:
        master, x, y, orient = cells[name]
        width, height_cell = macros[master]["size"]
        fill(x, y, x + width, y + height_cell, USED, grow=1)

    # NEW WIRES
    thickness = max(1, int(0.6 * scale))
    count = 0
    for layer in LAYERS:
        for segments in new.values():
            for segment_layer, first, second in segments:
                if segment_layer != layer:
                    continue
                count += 1
                fill(min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]),
                     LAYERS[layer], grow=thickness // 2)
    write_png(arguments.out, arguments.width, height, pixels)
    print(f"change_picture: {len(used)} used spares, {count} new segments on {len(wanted)} nets, "
          f"frame {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, in {arguments.out}")


if __name__ == "__main__":
    main()
