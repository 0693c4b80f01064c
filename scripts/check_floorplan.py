#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys


# READERS
def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                lows = [float(rect.split()[1]) for rect in re.findall(r"RECT ([^;]+);", pin_body)]
                pins[pin] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "low_y": min(lows) if lows else 0.0,
                }
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return cells


def section(text, name):
    match = re.search(r"^%s \d+ ;\s*\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";\n"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    ports = {}
    for entry in section(text, "PINS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports[match.group(1)] = {
            "layers": re.findall(r"LAYER (\S+)", entry),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    blockages = [tuple(int(v) / units for v in box) for box in
                 re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section(text, "BLOCKAGES"))]
    return {"text": text, "die": die, "rows": rows, "components": components, "ports": ports,
            "nets": nets, "blockages": blockages}


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            self.failures.append(message)


def setting(name):
    if name not in os.environ:
        sys.exit("check_floorplan: setting %s is not in the environment; run it through make" % name)
    return os.environ[name]


def core_box(design, cells):
    rows = design["rows"]
    height = min(cell["height"] for name, cell in cells.items() if not cell["block"] and cell["height"] > 0)
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)


def utilization(design, cells, report):
    x0, y0, x1, y1 = core_box(design, cells)
    area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in design["components"].values()
               if c["master"] in cells and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    target = float(setting("CORE_UTILIZATION"))
    value = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.check(abs(value - target) <= 2.0, "utilization at the floorplan %.1f%% (target %.0f%%)" % (value, target))


def macros(design, cells, report):
    x0, y0, x1, y1 = core_box(design, cells)
    die = design["die"]
    halo = float(setting("MACRO_HALO"))
    west = float(setting("MACRO_WEST_OFFSET"))
    placed = {name: c for name, c in design["components"].items() if cells.get(c["master"], {}).get("block")}
    rows = {"north": setting("MACRO_NORTH_ROW").split(), "south": setting("MACRO_SOUTH_ROW").split()}
    named = sum(len(names) for names in rows.values())
    report.check(len(placed) == named, "%d macros placed, %d named in the rows" % (len(placed), named))
    boxes = {"north": [], "south": []}
    for row, names in rows.items():
        previous = None
        for name in names:
            found = [m for m in placed if re.match(r"^\\?%s[./]" % re.escape(name), m)]
            if len(found) != 1:
                report.check(False, "macro %s found %d times" % (name, len(found)))
                continue
            inst = placed[found[0]]
            cell = cells[inst["master"]]
            signal = [p for p in cell["pins"].values() if p["use"] == "SIGNAL"]
            pins_low = sum(p["low_y"] for p in signal) < 0.5 * cell["height"] * len(signal)
            facing = {"north": "N" if pins_low else "FS", "south": "FS" if pins_low else "N"}[row]
            report.check(inst["orient"] == facing,
                         "%s in the %s row is %s, pins face the band with %s" % (name, row, inst["orient"], facing))
            report.check(inst["status"] in ("FIXED", "FIRM"), "%s is fixed (%s)" % (name, inst["status"]))
            along = inst["y"] + cell["height"] > y1 - 3.78 if row == "north" else abs(inst["y"] - y0) < 0.01
            report.check(along, "%s lies along the %s edge of the core" % (name, row))
            if previous is None:
                report.check(abs(inst["x"] - west) < 0.5, "%s row starts %.2f um from the west edge" % (row, inst["x"]))
            else:
                report.check(inst["x"] > previous, "%s lies east of the macro before it" % name)
            previous = inst["x"]
            box = (inst["x"], inst["y"], inst["x"] + cell["width"], inst["y"] + cell["height"])
            boxes[row].append((name, box))
            report.check(x0 - 0.01 <= box[0] and y0 - 0.01 <= box[1] and box[2] <= x1 + 0.01 and box[3] <= y1 + 0.01,
                         "%s lies inside the core" % name)
            report.check(round(box[0] / 0.005, 3).is_integer() and round(box[1] / 0.005, 3).is_integer(),
                         "%s lies on the manufacturing grid" % name)
            covered = any(b[0] <= box[0] - halo + 0.01 and b[1] <= max(die[1], box[1] - halo) + 0.01
                          and b[2] >= box[2] + halo - 0.01 and b[3] >= min(die[3], box[3] + halo) - 0.01
                          for b in design["blockages"])
            report.check(covered, "%s has a placement blockage over its %g um halo" % (name, halo))
    every = boxes["north"] + boxes["south"]
    for index, (name, a) in enumerate(every):
        for other, b in every[index + 1:]:
            report.check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                         "%s and %s do not overlap" % (name, other))
    intruders = 0
    for comp in design["components"].values():
        cell = cells.get(comp["master"])
        if not cell or cell["block"] or comp["x"] is None:
            continue
        cx, cy = comp["x"] + cell["width"] / 2, comp["y"] + cell["height"] / 2
        intruders += any(b[0] - halo < cx < b[2] + halo and b[1] - halo < cy < b[3] + halo for _, b in every)
    report.check(intruders == 0, "%d cells inside a macro halo" % intruders)
    return boxes


def edge_of(port, die):
    if abs(port["y"] - die[3]) < 2:
        return "north"
    if abs(port["y"] - die[1]) < 2:
        return "south"
    if abs(port["x"] - die[0]) < 2:
        return "west"
    if abs(port["x"] - die[2]) < 2:
        return "east"
    return "inside"


def pins(design, boxes, report):
    die = design["die"]
    halo = float(setting("MACRO_HALO"))
    west = float(setting("MACRO_WEST_OFFSET"))
    north_end = max([b[2] for _, b in boxes["north"]] or [die[2]])
    south_end = max([b[2] for _, b in boxes["south"]] or [die[2]])
    rules = [
        (setting("TRANSMIT_PINS").split(), "north",
         lambda p: p["x"] <= float(setting("TRANSMIT_WINDOW")) and p["x"] < west - halo, "in the transmit window"),
        (setting("CLOCK_PINS").split(), "north", lambda p: p["x"] > north_end, "east of the north row"),
        (setting("RECEIVE_PINS").split(), "south", lambda p: p["x"] > south_end, "east of the south row"),
        (setting("WEST_PINS").split(), "west", lambda p: True, "anywhere"),
    ]
    signal_layers = {"Metal%d" % n for n in range(1, 6)}
    checked = 0
    for name, port in sorted(design["ports"].items()):
        if port["use"] in ("POWER", "GROUND"):
            report.check(set(port["layers"]) <= {"TopMetal1"},
                         "supply pin %s on %s" % (name, ",".join(sorted(set(port["layers"])))))
            continue
        rule = [r for r in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in r[0])]
        if len(rule) != 1 or port["x"] is None:
            report.check(False, "pin %s matches %d pin groups and is %splaced" % (name, len(rule), "" if port["x"] is not None else "not "))
            continue
        patterns, side, where, words = rule[0]
        edge = edge_of(port, die)
        facing = False
        for row, entries in boxes.items():
            for _, box in entries:
                if edge == row and box[0] - halo < port["x"] < box[2] + halo:
                    facing = True
                if edge in ("west", "east") and box[1] - halo < port["y"] < box[3] + halo:
                    facing = True
        ok = edge == side and where(port) and set(port["layers"]) <= signal_layers and not facing
        if not ok:
            report.check(False, "pin %s at (%.2f, %.2f) on the %s edge, %s%s: wanted the %s edge, %s, on Metal1-Metal5"
                         % (name, port["x"], port["y"], edge, ",".join(port["layers"]),
                            ", facing a macro" if facing else "", side, words))
        checked += 1
    report.check(checked > 0, "%d signal pins checked for side, window, layer and facing macros" % checked)


def layers(design, report):
    report.check("TopMetal2" not in design["text"], "no shape, track or pin on TopMetal2")
    used = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(design["text"], "NETS")))
    report.check(used <= {"Metal%d" % n for n in range(1, 6)},
                 "signal wiring on %s" % (",".join(sorted(used)) or "no layer yet"))


# SCAN CHAINS
# Each chain is traced back from its scan output to its scan input through
# buffers and inverters, so copies of registers and repair buffers on the way
# are followed as the silicon would shift.
def chains(design, cells, report):
    comps = design["components"]
    driver = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["ports"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = (inst, pin)
            elif cells.get(comps[inst]["master"], {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)

    def back(net):
        seen = 0
        while net in driver and seen < 10000:
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = comps[inst]["master"]
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = net_of.get((inst, "A"))
            elif master.startswith("sg13g2_slgcp"):
                net = net_of.get((inst, "CLK"))
            else:
                return (inst, pin)
            seen += 1
        return (None, None)

    expected = int(setting("SCAN_CHAINS"))
    axi = {int(c) for c in setting("SCAN_AXI_CHAINS").split()}
    synchronizer_inputs = set(setting("SCAN_SYNCHRONIZER_INPUTS").split())
    # Spare flops are held in reset with their clocks tied off, on no chain.
    spare = setting("SPARE_PREFIX")
    flops = {name for name, c in comps.items() if c["master"].startswith("sg13g2_sdf") and not name.startswith(spare)}
    on_chain = set()
    complete = 0
    for index in range(expected):
        order = []
        inst, pin = back(net_of.get(("PIN", "scan_out[%d]" % index)))
        while inst in flops and inst not in order:
            order.append(inst)
            inst, pin = back(net_of.get((inst, "SCD")))
        reached = pin if inst == "PIN" else inst
        if not order or reached != "scan_in[%d]" % index:
            report.check(False, "chain %d: %d flops traced back from scan_out[%d], ending at %s"
                         % (index, len(order), index, reached))
            continue
        complete += 1
        on_chain.update(order)
        clocks = {back(net_of.get((flop, "CLK")))[1] for flop in order}
        wanted = setting("AXI_CLOCK_PORT") if index in axi else setting("CORE_CLOCK_PORT")
        report.check(clocks == {wanted}, "chain %d: %d flops from scan_in[%d], clocked by %s only (%s)"
                     % (index, len(order), index, wanted, ",".join(sorted(str(c) for c in clocks))))
        last_data = back(net_of.get((order[0], "D")))
        report.check(last_data[1] not in synchronizer_inputs, "chain %d does not end on a synchronizer's first stage" % index)

    report.check(complete == expected, "%d of %d chains run from their scan input to their scan output" % (complete, expected))
    # A copy made by register cloning shares every input with its original, so
    # the two hold one state bit and the bit is covered when either is on a chain.
    def original(flop):
        return re.sub(r"_clone\d+$", "", flop)
    covered = {original(flop) for flop in on_chain}
    missing = sorted(flop for flop in flops if original(flop) not in covered)
    report.check(not missing, "%d scan flops are on no chain%s" % (len(missing), (", such as " + missing[0]) if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--no-chains", action="store_true", help="leave the scan chains out (before stitching)")
    args = parser.parse_args()

    lefs = [setting("TECH_LEF"), setting("CELL_LEF")] + setting("MACRO_LEF").split()
    for path in lefs + [args.placed, args.floorplan_def]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit("check_floorplan: cannot read %s" % path)
    cells = read_lef_cells(lefs)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed)
    if not placed["rows"] or not placed["components"] or not floorplan["rows"]:
        sys.exit("check_floorplan: no rows or components in the DEF")

    report = Report()
    utilization(floorplan, cells, report)
    boxes = macros(placed, cells, report)
    pins(placed, boxes, report)
    layers(placed, report)
    if not args.no_chains:
        chains(placed, cells, report)
    if report.failures:
        print("check_floorplan: %d failures" % len(report.failures))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
