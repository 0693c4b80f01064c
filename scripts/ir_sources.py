#!/usr/bin/env python3
import argparse
import re
import sys


class DefError(Exception):
    pass


def section_tokens(path, name):
    inside = False
    tokens = []
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                if words[0] == name:
                    inside = True
                continue
            if words[:2] == ["END", name]:
                if units is None:
                    raise DefError("no UNITS DISTANCE MICRONS line ahead of " + name)
                return units, tokens
            tokens.extend(words)
    raise DefError(f"no complete {name} section")


def parse_special_nets(tokens):
    nets = {}
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise DefError("SPECIALNETS ends inside a statement")
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ";"

    while position < len(tokens):
        if take() != "-":
            raise DefError(f"expected '-' at token {position}: {tokens[position - 1]}")
        name = take()
        net = {"use": None, "wires": []}
        nets[name] = net

        # CONNECTIONS
        while peek() == "(":
            take()
            while take() != ")":
                pass

        # ATTRIBUTES AND WIRING
        wire = None
        while True:
            token = take()
            if token == ";":
                break
            if token == "+":
                keyword = take()
                if keyword == "USE":
                    net["use"] = take()
                elif keyword in ("ROUTED", "FIXED", "COVER"):
                    wire = {"layer": take(), "width": int(take()), "points": []}
                    net["wires"].append(wire)
                elif keyword in ("SHAPE", "MASK", "STYLE") and wire is not None:
                    take()
                else:
                    raise DefError(f"net {name}: cannot parse '+ {keyword}'")
            elif token == "NEW":
                wire = {"layer": take(), "width": int(take()), "points": []}
                net["wires"].append(wire)
            elif token == "(" and wire is not None:
                coordinates = []
                while (value := take()) != ")":
                    coordinates.append(value)
                if len(coordinates) not in (2, 3):
                    raise DefError(f"net {name}: point ( {' '.join(coordinates)} )")
                last = wire["points"][-1] if wire["points"] else None
                x = last[0] if coordinates[0] == "*" and last else int(coordinates[0])
                y = last[1] if coordinates[1] == "*" and last else int(coordinates[1])
                wire["points"].append((x, y))
            elif token == "DO" and wire is not None:
                for _ in range(6):
                    take()
            elif wire is not None and re.match(r"^[A-Za-z_][\w$\[\]./-]*$", token):
                wire.setdefault("vias", []).append(token)
            else:
                raise DefError(f"net {name}: cannot parse '{token}'")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="TopMetal1")
parser.add_argument("--pitch", type=float, default=100.0,
                    help="pitch of the chip's TopMetal2 straps in um, in both directions")
parser.add_argument("--offset", type=float, default=25.0,
                    help="first strap of the first supply net above the die's lower edge in um")
arguments = parser.parse_args()

try:
    units, tokens = section_tokens(arguments.def_file, "SPECIALNETS")
    nets = parse_special_nets(tokens)
except (OSError, ValueError, DefError) as error:
    sys.exit(f"ir_sources: {arguments.def_file}: {error}")

# SUPPLY STRAPS
supplies = [name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")]
if not supplies:
    sys.exit("ir_sources: no POWER or GROUND net in SPECIALNETS")

straps = {}
for name in supplies:
    vertical = []
    for wire in nets[name]["wires"]:
        points = wire["points"]
        if wire["layer"] != arguments.layer or len(points) != 2:
            continue
        (x1, y1), (x2, y2) = points
        if x1 == x2 and y1 != y2:
            vertical.append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, wire["width"] / units))
    if not vertical:
        sys.exit(f"ir_sources: net {name} has no vertical {arguments.layer} strap")
    straps[name] = sorted(vertical)

# FEED POINTS
# The chip's horizontal TopMetal2 straps alternate between the supply nets,
# so each net's straps lie half a pitch from the other's. Along x the feed
# points take the net's own straps no closer than one pitch.
pitch = arguments.pitch
for index, name in enumerate(supplies):
    first_y = arguments.offset + index * pitch / len(supplies)
    chosen = []
    for strap in straps[name]:
        if not chosen or strap[0] >= chosen[-1][0] + pitch - 1e-6:
            chosen.append(strap)
    points = []
    for x, bottom, top, width in chosen:
        y = first_y
        while y <= top - width / 2:
            if y >= bottom + width / 2:
                points.append((x, y))
            y += pitch
    if not points:
        sys.exit(f"ir_sources: no feed point on net {name}")
    print(f"# {name}: {len(points)} points on {len(chosen)} of {len(straps[name])} {arguments.layer} straps",
          file=sys.stderr)
    text = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{name} = [{text}]")
