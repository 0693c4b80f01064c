#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import Unreadable, read_def, read_lefs  # noqa: E402

BACKGROUND = (255, 255, 255)
ROW = (236, 236, 236)
MACRO = (70, 90, 140)
SPARE = (220, 30, 30)
REACH = (250, 200, 200)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="picture of the spare islands over the rows and macros")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--distance", type=float, required=True, help="reach of an island, um (Manhattan)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sites, macros = read_lefs(args.lef)
        layout = read_def(args.layout)
    except (OSError, Unreadable) as error:
        sys.exit("spares_picture: %s" % error)
    units = layout["units"]

    # EXTENT
    corners = []
    for component in layout["components"].values():
        if "x" in component and component["master"] in macros:
            size_x, size_y = macros[component["master"]]["size"]
            corners.append((component["x"] / units, component["y"] / units))
            corners.append((component["x"] / units + size_x, component["y"] / units + size_y))
    for row in layout["rows"]:
        corners.append((int(row[3]) / units, int(row[4]) / units))
    if not corners:
        sys.exit("spares_picture: nothing placed in %s" % args.layout)
    x0 = min(x for x, y in corners) - 10
    y0 = min(y for x, y in corners) - 10
    x1 = max(x for x, y in corners) + 10
    y1 = max(y for x, y in corners) + 10
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [BACKGROUND] * (args.width * height)

    def fill(bx0, by0, bx1, by1, colour, grow=0):
        left = max(0, int((bx0 - x0) * scale) - grow)
        right = min(args.width - 1, int((bx1 - x0) * scale) + grow)
        top = max(0, int((y1 - by1) * scale) - grow)
        bottom = min(height - 1, int((y1 - by0) * scale) + grow)
        for y in range(top, bottom + 1):
            pixels[y * args.width + left:y * args.width + right + 1] = [colour] * (right - left + 1)

    # ROWS AND MACROS
    for row in layout["rows"]:
        site = sites.get(row[2])
        if site is None:
            sys.exit("spares_picture: row site %s is not in the LEFs" % row[2])
        count = int(row[7]) if row[6] == "DO" else 1
        rx, ry = int(row[3]) / units, int(row[4]) / units
        fill(rx, ry, rx + count * site[0], ry + site[1], ROW)
    for component in layout["components"].values():
        if "x" in component and component["master"] in macros and macros[component["master"]]["class"] == "BLOCK":
            size_x, size_y = macros[component["master"]]["size"]
            cx, cy = component["x"] / units, component["y"] / units
            fill(cx, cy, cx + size_x, cy + size_y, MACRO)

    # ISLANDS
    islands = {}
    for name, component in layout["components"].items():
        if name.startswith(args.prefix) and "x" in component:
            island = name[len(args.prefix):].split("_")[0]
            size_x, size_y = macros[component["master"]]["size"]
            cx, cy = component["x"] / units, component["y"] / units
            box = islands.setdefault(island, [cx, cy, cx + size_x, cy + size_y])
            box[:] = [min(box[0], cx), min(box[1], cy), max(box[2], cx + size_x), max(box[3], cy + size_y)]
    if not islands:
        sys.exit("spares_picture: no instance named %s* in %s" % (args.prefix, args.layout))
    reach = args.distance
    for bx0, by0, bx1, by1 in islands.values():
        mx, my = (bx0 + bx1) / 2, (by0 + by1) / 2
        steps = int(reach * scale)
        for index in range(-steps, steps + 1):
            dx = index / scale
            dy = reach - abs(dx)
            for sx, sy in ((mx + dx, my + dy), (mx + dx, my - dy)):
                px, py = int((sx - x0) * scale), int((y1 - sy) * scale)
                if 0 <= px < args.width and 0 <= py < height and pixels[py * args.width + px] != SPARE:
                    pixels[py * args.width + px] = REACH
    for bx0, by0, bx1, by1 in islands.values():
        fill(bx0, by0, bx1, by1, SPARE, grow=2)

    write_png(args.out, args.width, height, pixels)
    print("spares_picture: %d islands drawn in %s" % (len(islands), args.out))


if __name__ == "__main__":
    main()
