#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 10


class Unreadable(Exception):
    pass


# LEF
def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        site = macro = pin = None
        in_port = in_obs = in_properties = False
        with open(path) as lef:
            for line in lef:
                fields = line.replace(";", " ; ").split()
                if not fields or fields[0].startswith("#"):
                    continue
                key = fields[0]
                if in_properties or key == "PROPERTYDEFINITIONS":
                    in_properties = fields != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if key == "SITE" and ";" not in fields:
                        site = fields[1]
                    elif site and key == "SIZE":
                        sites[site] = (float(fields[1]), float(fields[3]))
                    elif site and key == "END":
                        site = None
                    elif key == "MACRO" and ";" not in fields:
                        macro = {"name": fields[1], "class": "", "size": None, "pins": {}}
                        macros[fields[1]] = macro
                    continue
                if in_obs:
                    in_obs = key != "END"
                elif pin is not None:
                    if in_port:
                        if key == "END":
                            in_port = False
                        elif key in ("RECT", "POLYGON"):
                            numbers = [float(field) for field in fields[1:] if re.fullmatch(r"-?[\d.]+", field)]
                            if key == "RECT" and fields[1] == "MASK":
                                numbers = numbers[1:]
                            xs, ys = numbers[0::2], numbers[1::2]
                            pin["shapes"].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
                    elif key == "PORT":
                        in_port = True
                    elif key == "DIRECTION":
                        pin["direction"] = fields[1]
                    elif key == "USE":
                        pin["use"] = fields[1]
                    elif key == "END" and fields[1:2] == [pin["name"]]:
                        pin = None
                elif key == "PIN":
                    pin = {"name": fields[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    macro["pins"][fields[1]] = pin
                elif key == "OBS":
                    in_obs = True
                elif key == "CLASS":
                    macro["class"] = fields[1]
                elif key == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif key == "END" and fields[1:2] == [macro["name"]]:
                    macro = None

    # The pin's point is the mean of its shapes' centres, as the router's
    # database gives it.
    for macro in macros.values():
        for pin in macro["pins"].values():
            shapes = pin.pop("shapes")
            pin["centre"] = None
            if shapes:
                pin["centre"] = (sum(x for x, _ in shapes) / len(shapes), sum(y for _, y in shapes) / len(shapes))
    return sites, macros


def oriented(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# DEF
def statements(lines, end):
    text = []
    for line in lines:
        if line.lstrip().startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def connections(lines, end, nets, uses, routed=None, wanted=None):
    # Only the part ahead of the first option holds the connections. The
    # routing of a finished layout is skipped line by line, except for the
    # nets that wanted picks out by their members.
    name = None
    reading = keeping = False
    for line in lines:
        if name is None:
            stripped = line.lstrip()
            if stripped.startswith(end):
                return
            if not stripped.startswith("- "):
                continue
            fields = stripped.split(None, 2)
            name = fields[1]
            nets[name] = []
            reading = True
            line = fields[2] if len(fields) > 2 else ""
        if reading:
            parts = re.split(r"(?:^|\s)\+(?=\s|$)", line, 1)
            nets[name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0]))
            if len(parts) > 1:
                reading = False
                keeping = wanted is not None and wanted(nets[name])
                if keeping:
                    text = ["+" + parts[1]]
                use = re.search(r"\bUSE\s+(\w+)", parts[1])
                if use:
                    uses[name] = use.group(1)
        else:
            if keeping:
                text.append(line)
            if "+ USE " in line:
                use = re.search(r"\+\s*USE\s+(\w+)", line)
                uses[name] = use.group(1)
        if line.rstrip().endswith(";"):
            if keeping:
                routed[name] = wire_length(" ".join(text))
            name = None
            keeping = False


# Sum of the segment lengths of the ROUTED and NEW paths, in database units.
# Vias, patches (RECT) and virtual jumps add nothing. None means no routing.
def wire_length(text):
    total = None
    previous = None
    skip = virtual = False
    for group, word in re.findall(r"\(([^)]*)\)|(\S+)", text):
        if word:
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                total = total or 0
                previous = None
            skip = word == "RECT"
            virtual = word == "VIRTUAL"
            continue
        if skip:
            skip = False
            continue
        values = group.split()
        if len(values) < 2 or previous is None and "*" in values[:2]:
            previous = None
            continue
        point = tuple(previous[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
        if previous is not None and not virtual:
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
        previous = point
        virtual = False
    return total


def read_def(path, tie_masters=()):
    layout = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}, "uses": {},
              "special": {}, "special_uses": {}, "routed": {}}
    declared = {}
    finished = False
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("COMPONENTS", "NETS", "PINS"):
                declared[key] = int(fields[1])
            if key == "END" and fields[1:2] == ["DESIGN"]:
                finished = True
            elif key == "UNITS":
                layout["units"] = float(fields[3])
            elif key == "ROW":
                layout["rows"].append(fields)
            elif key == "COMPONENTS":
                for text in statements(lines, "END COMPONENTS"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                    if not match:
                        raise Unreadable("%s: component statement %r" % (path, text[:80]))
                    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                    status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)", text)
                    component = {"master": match.group(2), "status": status.group(1) if status else "UNPLACED"}
                    if place:
                        component.update(x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
                    layout["components"][match.group(1)] = component
            elif key == "PINS":
                for text in statements(lines, "END PINS"):
                    match = re.match(r"\s*-\s+(\S+)", text)
                    net = re.search(r"\+\s*NET\s+(\S+)", text)
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    shape = re.search(r"\+\s*LAYER\s+\S+(?:\s+\+\s*\w+\s+\S+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                    pin = {"net": net.group(1) if net else match.group(1),
                           "direction": direction.group(1) if direction else "INPUT",
                           "use": use.group(1) if use else "SIGNAL", "point": None}
                    if place:
                        x, y = 0.0, 0.0
                        if shape:
                            box = [int(value) for value in shape.groups()]
                            x, y = oriented((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 0, 0, place.group(3))
                        pin["point"] = (int(place.group(1)) + x, int(place.group(2)) + y)
                    layout["pins"][match.group(1)] = pin
            elif key == "SPECIALNETS":
                connections(lines, "END SPECIALNETS", layout["special"], layout["special_uses"])
            elif key == "NETS":
                ties = {name for name, component in layout["components"].items() if component["master"] in tie_masters}
                connections(lines, "END NETS", layout["nets"], layout["uses"], layout["routed"],
                            lambda members: any(instance in ties for instance, _ in members))
    if not finished:
        raise Unreadable("%s ends before END DESIGN" % path)
    for key, found in (("COMPONENTS", layout["components"]), ("NETS", layout["nets"]), ("PINS", layout["pins"])):
        if declared.get(key, 0) != len(found):
            raise Unreadable("%s declares %d %s and holds %d" % (path, declared.get(key, 0), key, len(found)))
    return layout


# NETLIST VIEW
class Design:
    def __init__(self, layout, sites, macros, tie_high, tie_low, antenna):
        self.layout = layout
        self.macros = macros
        self.units = layout["units"]
        self.components = layout["components"]
        self.tie_high = tie_high
        self.tie_low = tie_low
        self.ties = {name for name, component in self.components.items() if component["master"] in (tie_high, tie_low)}
        self.diodes = {name for name, component in self.components.items() if component["master"] == antenna}
        # Supply nets join in with their pins named one by one, which no
        # signal input may be.
        self.members = dict(layout["nets"])
        for net, members in layout["special"].items():
            named = [member for member in members if member[0] != "*"]
            self.members[net] = self.members.get(net, []) + named
        self.pin_net = {}
        for net, members in self.members.items():
            for instance, pin in members:
                if instance != "PIN":
                    self.pin_net[(instance, pin)] = net
        missing = sorted({component["master"] for component in self.components.values()} - set(macros))
        if missing:
            raise Unreadable("masters missing from the LEFs: %s" % " ".join(missing[:5]))

        self.rows = []
        for fields in layout["rows"]:
            site = sites.get(fields[2])
            if site is None:
                raise Unreadable("row %s uses site %s, which no LEF defines" % (fields[1], fields[2]))
            x, y = int(fields[3]) / self.units, int(fields[4]) / self.units
            columns, lines = int(fields[7]), int(fields[9])
            step_x, step_y = int(fields[11]) / self.units, int(fields[12]) / self.units
            width = site[1] if fields[5] in ("W", "E", "FW", "FE") else site[0]
            height = site[0] if fields[5] in ("W", "E", "FW", "FE") else site[1]
            self.rows.append((fields[1], x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))

        supplies = set(layout["special"])
        supplies.update(net for net, use in layout["uses"].items() if use in SUPPLY_USES)
        supplies.update(pin["net"] for pin in layout["pins"].values() if pin["use"] in SUPPLY_USES)
        self.supplies = supplies

    def master_pin(self, instance, pin):
        return self.macros[self.components[instance]["master"]]["pins"].get(pin)

    def is_input(self, instance, pin):
        master_pin = self.master_pin(instance, pin)
        return master_pin is not None and master_pin["direction"] == "INPUT" and master_pin["use"] not in SUPPLY_USES

    def is_output(self, instance, pin):
        master_pin = self.master_pin(instance, pin)
        return master_pin is not None and master_pin["direction"] in ("OUTPUT", "INOUT") and master_pin["use"] not in SUPPLY_USES

    def signal_pins(self, instance, directions):
        for name, pin in self.macros[self.components[instance]["master"]]["pins"].items():
            if pin["direction"] in directions and pin["use"] not in SUPPLY_USES:
                yield name

    def box(self, instance):
        component = self.components[instance]
        width, height = self.macros[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["x"] / self.units, component["y"] / self.units
        return x, y, x + width, y + height

    def point(self, instance, pin):
        if instance == "PIN":
            point = self.layout["pins"][pin]["point"]
            return (point[0] / self.units, point[1] / self.units) if point else None
        component = self.components[instance]
        if "x" not in component:
            return None
        macro = self.macros[component["master"]]
        centre = macro["pins"][pin]["centre"]
        if centre is None:
            x0, y0, x1, y1 = self.box(instance)
            return (x0 + x1) / 2, (y0 + y1) / 2
        x, y = oriented(centre[0], centre[1], macro["size"][0], macro["size"][1], component["orient"])
        return component["x"] / self.units + x, component["y"] / self.units + y

    def drivers(self, net):
        found = []
        for instance, pin in self.members[net]:
            if instance == "PIN":
                if self.layout["pins"].get(pin, {}).get("direction") in ("INPUT", "INOUT"):
                    found.append((instance, pin))
            elif self.is_output(instance, pin):
                found.append((instance, pin))
        return found

    # Antenna diodes hang on a net for the router's sake and are no loads.
    def loads(self, net):
        found = []
        for instance, pin in self.members[net]:
            if instance == "PIN":
                if self.layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append((instance, pin))
            elif instance not in self.diodes and self.is_input(instance, pin):
                found.append((instance, pin))
        return found

    def output_net(self, instance):
        for pin in self.signal_pins(instance, ("OUTPUT",)):
            if (instance, pin) in self.pin_net:
                return self.pin_net[(instance, pin)], pin
        return None, next(self.signal_pins(instance, ("OUTPUT",)), None)


def pin_name(connection):
    return "%s %s" % connection if connection[0] != "PIN" else "port %s" % connection[1]



def input_count(macro):
    return sum(1 for pin in macro["pins"].values() if pin["direction"] == "INPUT" and pin["use"] not in SUPPLY_USES)


# ISLANDS
def check_islands(design, islands, island_ties, cells, expected, used, problems):
    wanted = collections.Counter(cells)
    numbers = sorted(set(islands) | set(island_ties))
    names = ["%03d" % index for index in range(expected)]
    for number in sorted(set(names) - set(numbers)):
        problems.append("island %s is missing (%s to %s expected)" % (number, names[0], names[-1]))
    for number in sorted(set(numbers) - set(names)):
        problems.append("island %s is beyond the %d expected" % (number, expected))

    spare_count = 0
    for number in numbers:
        members = islands.get(number, [])
        spare_count += len(members)
        found = collections.Counter(design.components[name]["master"] for name in members)
        if found != wanted:
            short = wanted - found
            extra = found - wanted
            text = []
            if short:
                text.append("lacks " + " ".join(sorted(short.elements())))
            if extra:
                text.append("has extra " + " ".join(sorted(extra.elements())))
            problems.append("island %s %s" % (number, ", ".join(text)))
        for name in sorted(members):
            status = design.components[name]["status"]
            if status != "FIXED":
                problems.append("%s is %s, not FIXED" % (name, status))
            if name in used:
                continue
            for pin in design.signal_pins(name, ("OUTPUT", "INOUT")):
                if (name, pin) in design.pin_net:
                    problems.append("output %s %s drives net %s" % (name, pin, design.pin_net[(name, pin)]))
    return "%d islands of %d cells (%d expected), %d spare cells, %d of them in use" % (
        len(numbers), len(cells), expected, spare_count, len(used & set(design.components)))


# ISLAND TIES
# Each island holds the tie-lows that its inputs need at tie_group a tie,
# numbered from 00 within the island, and one spare tie-high.
def check_island_ties(design, islands, island_ties, inputs, tie_group, used, problems):
    needed = int(math.ceil(inputs / tie_group))
    lows = highs = fullest = 0
    for number in sorted(set(islands) | set(island_ties)):
        ties = sorted(island_ties.get(number, []))
        suffixes = [name.rsplit("_tie", 1)[1] for name in ties]
        if suffixes != ["%02d" % index for index in range(len(ties))]:
            problems.append("island %s numbers its ties %s, not 00 upwards" % (number, " ".join(suffixes) or "(none)"))
        masters = collections.Counter(design.components[name]["master"] for name in ties)
        lows += masters[design.tie_low]
        highs += masters[design.tie_high]
        if masters[design.tie_low] != needed:
            problems.append("island %s has %d tie-lows, its %d inputs need %d" % (number, masters[design.tie_low], inputs, needed))
        if masters[design.tie_high] != 1:
            problems.append("island %s has %d tie-highs, not 1" % (number, masters[design.tie_high]))

        for name in ties:
            master = design.components[name]["master"]
            status = design.components[name]["status"]
            if status != "FIXED":
                problems.append("%s is %s, not FIXED" % (name, status))
            net, _ = design.output_net(name)
            if master == design.tie_low:
                count = len(design.loads(net)) if net else 0
                fullest = max(fullest, count)
                if count > tie_group:
                    problems.append("%s holds %d pins, over %d" % (name, count, tie_group))
            elif master == design.tie_high:
                if net is not None and name not in used:
                    problems.append("spare tie-high %s drives net %s" % (name, net))
            else:
                problems.append("%s is a %s, not a tie cell" % (name, master))
    return "%d tie-lows and %d tie-highs, %d tie-lows an island for %d inputs at %d a tie, at most %d pins on one" % (
        lows, highs, needed, inputs, tie_group, fullest)


# COVERAGE
# Along a line across a row, the distance to the nearest island centre is
# min(x + left, right - x) between two neighbouring centres in x, so its peak
# is found exactly. Lines are drawn at both edges of the row and every 0.1 um
# between, because the two edges can be nearest to different islands.
def line_peak(centres, offsets, x0, x1):
    right = [float("inf")] * (len(centres) + 1)
    for index in range(len(centres) - 1, -1, -1):
        right[index] = min(right[index + 1], centres[index][0] + offsets[index])
    left = float("inf")
    bounds = [float("-inf")] + [cx for cx, _ in centres] + [float("inf")]
    peak = (-1.0, None)
    for index in range(len(centres) + 1):
        if index:
            left = min(left, offsets[index - 1] - centres[index - 1][0])
        start, stop = max(bounds[index], x0), min(bounds[index + 1], x1)
        if start > stop:
            continue
        if left == float("inf"):
            x = start
        elif right[index] == float("inf"):
            x = stop
        else:
            x = min(max((right[index] - left) / 2, start), stop)
        distance = min(x + left, right[index] - x)
        if distance > peak[0]:
            peak = (distance, x)
    return peak


def check_coverage(design, islands, island_ties, reach, problems):
    centres = []
    for number in set(islands) | set(island_ties):
        boxes = [design.box(name) for name in islands.get(number, []) + island_ties.get(number, [])
                 if "x" in design.components[name]]
        if boxes:
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    centres.sort()

    worst = (-1.0, None, None, None)
    uncovered = 0
    for row, x0, y0, x1, y1 in design.rows:
        lines = max(1, int(math.ceil((y1 - y0) / 0.1)))
        row_worst = (-1.0, None, None)
        for step in range(lines + 1):
            y = y0 + (y1 - y0) * step / lines
            distance, x = line_peak(centres, [abs(y - cy) for _, cy in centres], x0, x1)
            if distance > row_worst[0]:
                row_worst = (distance, x, y)
        if row_worst[0] > reach + 1e-6:
            uncovered += 1
            problems.append("%s at (%.1f, %.2f) um is %.2f um from the nearest island" % ((row,) + row_worst[1:] + row_worst[:1]))
        if row_worst[0] > worst[0]:
            worst = (row_worst[0], row) + row_worst[1:]
    return "%d rows, %d of them beyond %g um, farthest point %.2f um from an island centre (%s at %.1f, %.2f um)" % (
        (len(design.rows), uncovered, reach) + worst)


# SPARE INPUTS
# Inputs of an unused spare sit on a tie-low of their own island. A used
# spare only needs its inputs connected, and those it leaves alone may stay
# on the island's ties.
def check_spare_inputs(design, spares, used, island_of, problems):
    nets = set()
    inputs = held = used_inputs = 0
    for name in sorted(spares):
        for pin in design.signal_pins(name, ("INPUT",)):
            inputs += 1
            net = design.pin_net.get((name, pin))
            if net is None:
                problems.append("%s %s is on no net" % (name, pin))
                continue
            if name in used:
                used_inputs += 1
                if net in design.supplies:
                    problems.append("%s %s is tied to supply net %s" % (name, pin, net))
                continue
            nets.add(net)
            drivers = design.drivers(net)
            if len(drivers) != 1 or design.components.get(drivers[0][0], {}).get("master") != design.tie_low:
                problems.append("%s %s is on net %s, driven by %s" % (
                    name, pin, net, ", ".join(pin_name(driver) for driver in drivers) or "nothing"))
            elif island_of(drivers[0][0]) != island_of(name):
                problems.append("%s %s is held by %s, not by a tie of its own island" % (name, pin, drivers[0][0]))
            else:
                held += 1
    for name in design.ties:
        if island_of(name) is not None and name not in used:
            net, _ = design.output_net(name)
            if net is not None:
                nets.add(net)

    for net in sorted(nets):
        drivers = set(design.drivers(net))
        for connection in design.members[net]:
            if connection in drivers and connection[0] in design.ties:
                continue
            if connection[0] in spares and design.is_input(*connection) or connection[0] in design.diodes:
                continue
            problems.append("net %s of the spare inputs also holds %s" % (net, pin_name(connection)))
    return "%d spare inputs, %d on island tie-lows over %d nets, %d of used cells" % (inputs, held, len(nets), used_inputs)


# CONSTANT NETS
# A buffer may pass a constant on only to a port, and then its output net
# holds that port alone.
def check_constant_nets(design, spares, used, buffer_pattern, problems, allowed):
    queue = []
    for name in sorted(design.ties):
        net, _ = design.output_net(name)
        if net is not None:
            queue.append(net)
    seen = set(queue)

    # Unused spare buffers and inverters are parked on their island's tie
    # nets with their outputs open, so they pass no constant on.
    buffers = 0
    while queue:
        net = queue.pop()
        for instance, pin in design.loads(net):
            if instance == "PIN" or instance in spares and instance not in used:
                continue
            master = design.components[instance]["master"]
            if not buffer_pattern.fullmatch(master):
                continue
            buffers += 1
            output, output_pin = design.output_net(instance)
            members = design.members.get(output, []) if output else []
            ports = [member for name, member in members if name == "PIN"]
            others = [member for member in members
                      if member[0] != "PIN" and member != (instance, output_pin) and member[0] not in design.diodes]
            if ports and not others:
                allowed.append("port buffer %s (%s) on constant net %s drives port %s" % (instance, master, net, " ".join(ports)))
            elif ports:
                problems.append("port buffer %s (%s) on constant net %s drives port %s and also %s" % (
                    instance, master, net, " ".join(ports), ", ".join(pin_name(member) for member in others)))
            else:
                problems.append("%s (%s) sits on constant net %s" % (instance, master, net))
            if output is not None and output not in seen:
                seen.add(output)
                queue.append(output)
    return "%d constant nets, %d buffers or inverters on them, %d of them port buffers" % (len(seen), buffers, len(allowed))


# TIE CELLS
def check_ties(design, fanout_limit, reach, problems):
    largest = (0, None)
    farthest = (0.0, None, None)
    idle = bare = 0
    for name in sorted(design.ties):
        net, pin = design.output_net(name)
        if net is None:
            idle += 1
            continue
        origin = design.point(name, pin)
        loads = design.loads(net)
        if not loads:
            bare += 1
        if len(loads) > largest[0]:
            largest = (len(loads), name)
        if len(loads) > fanout_limit:
            problems.append("%s holds %d pins, over %d" % (name, len(loads), fanout_limit))
        for load in loads:
            point = design.point(*load)
            if origin is None or point is None:
                problems.append("%s or its load %s is not placed" % (name, pin_name(load)))
                continue
            distance = abs(point[0] - origin[0]) + abs(point[1] - origin[1])
            if distance > farthest[0]:
                farthest = (distance, name, load)
            if distance > reach + 1e-6:
                problems.append("%s is %.1f um from its load %s" % (name, distance, pin_name(load)))
    text = "%d tie cells, largest fanout %d (%s), farthest pin %.1f um" % (
        len(design.ties), largest[0], largest[1], farthest[0])
    if farthest[1]:
        text += " (%s to %s)" % (farthest[1], pin_name(farthest[2]))
    if idle:
        text += ", %d with the output open" % idle
    if bare:
        text += ", %d on a net with no pins" % bare
    return text


# RE-TIE REACH
# For every pin held by a function tie, another tie of the same value with a
# free slot within reach. This is a figure for planning a change, not a limit.
def retie_reach(design, island_of, fanout_limit, reach):
    free = collections.defaultdict(list)
    for name in design.ties:
        net, pin = design.output_net(name)
        point = design.point(name, pin) if pin else None
        if point is None or net is not None and len(design.loads(net)) >= fanout_limit:
            continue
        key = (design.components[name]["master"], int(point[0] // reach), int(point[1] // reach))
        free[key].append((name, point))

    pins = stranded = 0
    for name in sorted(design.ties):
        net, _ = design.output_net(name)
        if net is None or island_of(name) is not None:
            continue
        master = design.components[name]["master"]
        for load in design.loads(net):
            point = design.point(*load)
            if point is None:
                continue
            pins += 1
            column, line = int(point[0] // reach), int(point[1] // reach)
            near = any(other != name and abs(spot[0] - point[0]) + abs(spot[1] - point[1]) <= reach + 1e-6
                       for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for other, spot in free.get((master, column + dx, line + dy), ()))
            if not near:
                stranded += 1
    return "re-tie reach: %d of %d function constant pins have no other tie of their value with a free slot within %g um" % (
        stranded, pins, reach)


# TIE WIRES
def check_tie_wires(design, limit, report_path, problems):
    lengths = []
    for name in sorted(design.ties):
        net, _ = design.output_net(name)
        if net is None:
            continue
        length = design.layout["routed"].get(net)
        if length is None and not design.loads(net):
            continue
        if length is None:
            problems.append("tie net %s of %s has no routing" % (net, name))
            continue
        lengths.append((length / design.units, net, name))
        if length / design.units > limit + 1e-6:
            problems.append("tie net %s of %s is %.1f um long, over %g um" % (net, name, length / design.units, limit))
    lengths.sort(key=lambda entry: (-entry[0], entry[1]))
    if report_path:
        with open(report_path, "w") as table:
            table.write("%-28s %-22s %10s\n" % ("net", "tie", "wire um"))
            for length, net, name in lengths:
                table.write("%-28s %-22s %10.2f\n" % (net, name, length))
    if not lengths:
        problems.append("no tie net has routing")
        return "0 routed tie nets"
    return "%d routed tie nets, %.0f um in all, longest %s at %.1f um (limit %g um)" % (
        len(lengths), sum(entry[0] for entry in lengths), lengths[0][1], lengths[0][0], limit)


# SIGNAL INPUTS
def check_inputs(design, problems):
    count = 0
    driven = {}
    for name in sorted(design.components):
        for pin in design.signal_pins(name, ("INPUT",)):
            count += 1
            net = design.pin_net.get((name, pin))
            if net is None:
                problems.append("%s %s is unconnected" % (name, pin))
            elif net in design.supplies:
                problems.append("%s %s is tied to supply net %s" % (name, pin, net))
            else:
                if net not in driven:
                    driven[net] = bool(design.drivers(net))
                if not driven[net]:
                    problems.append("%s %s is on net %s, which nothing drives" % (name, pin, net))
    for net, members in design.members.items():
        for instance, pin in members:
            if instance in design.components and design.master_pin(instance, pin) is None:
                problems.append("net %s names pin %s of %s, which its master lacks" % (net, pin, instance))
            elif instance not in design.components and instance not in ("PIN", "*"):
                problems.append("net %s names %s, which is no component" % (net, instance))
    return "%d signal input pins on %d instances" % (count, len(design.components))


def report(label, figures, problems, notes=()):
    print("%s  %-14s %s" % ("FAIL" if problems else "PASS", label, figures))
    for note in notes:
        print("      " + note)
    for problem in problems[:SHOWN]:
        print("      " + problem)
    if len(problems) > SHOWN:
        print("      and %d more" % (len(problems) - SHOWN))
    return not problems


def read_used(path):
    names = []
    with open(path) as lines:
        for line in lines:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell islands and the tie cells of a layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--islands", type=int, required=True, help="expected island count")
    parser.add_argument("--distance", type=float, default=150.0)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--used", help="spare cells taken by a change, one a line")
    parser.add_argument("--tie-group", type=int, default=7, help="most spare inputs on one island tie-low")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--tie-distance", type=float, default=80.0)
    parser.add_argument("--tie-wire", type=float, default=250.0, help="longest routed tie net, um")
    parser.add_argument("--tie-wire-report", help="table of every tie net's routed length")
    parser.add_argument("--tie-high", default="sg13g2_tiehi")
    parser.add_argument("--tie-low", default="sg13g2_tielo")
    parser.add_argument("--antenna", default="sg13g2_antennanp")
    parser.add_argument("--buffers", default=r"sg13g2_(buf|inv|dlygate\w*)_\d+")
    args = parser.parse_args()

    try:
        sites, macros = read_lefs(args.lef)
        layout = read_def(args.layout, (args.tie_high, args.tie_low))
        design = Design(layout, sites, macros, args.tie_high, args.tie_low, args.antenna)
        unknown = sorted(set(args.cells) - set(macros))
        if unknown:
            raise Unreadable("spare cells missing from the LEFs: %s" % " ".join(unknown))
        used = set(read_used(args.used)) if args.used else set()
        if args.islands < 1 or args.tie_group < 1:
            raise Unreadable("--islands and --tie-group must be at least 1")
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("check_spares: FAIL, cannot read the inputs: %s" % error)
        return 2

    prefix = re.escape(args.prefix)
    spare_name = re.compile(r"%s(\d+)_(\d+)" % prefix)
    tie_name = re.compile(r"%s(\d+)_tie(\d+)" % prefix)
    islands = collections.defaultdict(list)
    island_ties = collections.defaultdict(list)
    stray = []
    for name in design.components:
        if spare_name.fullmatch(name):
            islands[spare_name.fullmatch(name).group(1)].append(name)
        elif tie_name.fullmatch(name):
            island_ties[tie_name.fullmatch(name).group(1)].append(name)
        elif name.startswith(args.prefix):
            stray.append(name)

    spares = {name for members in islands.values() for name in members}

    def island_of(name):
        match = spare_name.fullmatch(name) or tie_name.fullmatch(name)
        return match.group(1) if match else None

    empty = [what for what, found in (("spare cells", islands), ("tie cells", design.ties), ("rows", design.rows)) if not found]
    if empty:
        print("check_spares: FAIL, %s holds no %s" % (os.path.basename(args.layout), " and no ".join(empty)))
        return 2
    strangers = sorted(name for name in used if island_of(name) is None or name not in design.components)
    if strangers:
        print("check_spares: FAIL, %s names %d cells that are no spare cell of %s: %s" % (
            args.used, len(strangers), os.path.basename(args.layout), " ".join(strangers[:SHOWN])))
        return 2

    print("check_spares: %s, %d components, %d nets" % (args.layout, len(design.components), len(layout["nets"])))
    if args.used:
        print("check_spares: %d spare cells in use (%s)" % (len(used), args.used))
    results = collections.OrderedDict()

    problems = ["%s is named like a spare cell but fits no island" % name for name in sorted(stray)]
    figures = check_islands(design, islands, island_ties, args.cells, args.islands, used, problems)
    results["islands"] = report("islands", figures, problems)

    problems = []
    inputs = sum(input_count(macros[cell]) for cell in args.cells)
    figures = check_island_ties(design, islands, island_ties, inputs, args.tie_group, used, problems)
    results["island ties"] = report("island ties", figures, problems)

    problems = []
    figures = check_coverage(design, islands, island_ties, args.distance, problems)
    results["coverage"] = report("coverage", figures, problems)

    problems = []
    figures = check_spare_inputs(design, spares, used, island_of, problems)
    results["spare inputs"] = report("spare inputs", figures, problems)

    problems = []
    allowed = []
    figures = check_constant_nets(design, spares, used, re.compile(args.buffers), problems, allowed)
    results["constant nets"] = report("constant nets", figures, problems, allowed)

    problems = []
    figures = check_ties(design, args.tie_fanout, args.tie_distance, problems)
    figures += " (limits %d pins, %g um)" % (args.tie_fanout, args.tie_distance)
    reach = retie_reach(design, island_of, args.tie_fanout, args.tie_distance)
    results["tie cells"] = report("tie cells", figures, problems, [reach])

    problems = []
    figures = check_tie_wires(design, args.tie_wire, args.tie_wire_report, problems)
    results["tie wires"] = report("tie wires", figures, problems)

    problems = []
    figures = check_inputs(design, problems)
    results["inputs"] = report("inputs", figures, problems)

    failed = [label for label, passed in results.items() if not passed]
    if failed:
        print("check_spares: FAIL, %d of %d checks (%s)" % (len(failed), len(results), ", ".join(failed)))
        return 1
    print("check_spares: PASS, %d checks" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
