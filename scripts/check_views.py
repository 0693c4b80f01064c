#!/usr/bin/env python3
import argparse
import os
import re
import sys


# LIBERTY
class Group:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = start
        self.children = []
        self.text = ""

    def attribute(self, key):
        match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % key, self.text)
        return match.group(1).strip() if match else None

    def find(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.find(kind)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    root = Group("file", "", 0)
    stack = [root]
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            group = stack.pop()
            group.end = match.end()
            continue
        group = Group(match.group(1), match.group(2).strip().strip('"'), match.end())
        stack[-1].children.append(group)
        stack.append(group)
    if len(stack) != 1:
        raise ValueError("%s: unbalanced braces" % path)

    # Each group keeps only its own attributes, without its children's.
    def own_text(group):
        pieces, at = [], group.start
        for child in group.children:
            pieces.append(text[at:child.start])
            at = child.end
            own_text(child)
        pieces.append(text[at:group.end])
        group.text = "".join(pieces)

    for child in root.children:
        own_text(child)
    return root


def liberty_pins(cell):
    pins = {}
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin.attribute("direction") or bus.attribute("direction")
    for pin in cell.find("pin"):
        pins.setdefault(pin.name, pin.attribute("direction"))
    return pins


def clock_to_output(cell):
    # First entry of each table: least input slew and least load.
    delays = {}
    for pin in cell.find("pin"):
        for arc in pin.find("timing"):
            if arc.attribute("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in arc.children:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                values = re.search(r"values\s*\(\s*\"\s*([-\d.eE+]+)", table.text)
                if values:
                    delays[pin.name] = max(delays.get(pin.name, 0.0), float(values.group(1)))
    return delays


# LEF AND DEF
def read_lef_macro(path, design):
    text = open(path).read()
    match = re.search(r"^MACRO %s\s*\n(.*?)^END %s\s*$" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not match:
        return None, {}
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        pins[name] = direction.group(1) if direction else "INPUT"
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def read_def_ports(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;\s*\n(.*?)^END PINS", text, re.S | re.M)
    ports = {}
    for entry in re.split(r"^\s*- ", section.group(1) if section else "", flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports[name] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
    return (corners[2] - corners[0], corners[3] - corners[1]), ports


# NETLIST AND SPEF
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[\[\]().,;:={}]")


def read_netlist_nets(path, design):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(design), text, re.S | re.M)
    if not match:
        return None
    tokens = TOKEN.findall(match.group(1))
    tokens = tokens[tokens.index(";") + 1:]
    declared, ports, pins, aliases = set(), set(), {}, {}

    def name_at(position):
        name = tokens[position].lstrip("\\")
        if tokens[position + 1:position + 2] == ["["] and tokens[position + 3:position + 4] == ["]"]:
            return name + "[%s]" % tokens[position + 2], position + 4
        return name, position + 1

    position = 0
    while position < len(tokens):
        word = tokens[position]
        end = tokens.index(";", position)
        if word in ("input", "output", "inout", "wire"):
            statement = tokens[position + 1:end]
            bits = [None]
            if statement[:1] == ["["]:
                high, low = int(statement[1]), int(statement[3])
                bits = range(min(high, low), max(high, low) + 1)
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                for bit in bits:
                    net = name.lstrip("\\") + ("" if bit is None else "[%d]" % bit)
                    declared.add(net)
                    if word != "wire":
                        ports.add(net)
                        pins[net] = pins.get(net, 0) + 1
        elif word == "assign":
            left, after = name_at(position + 1)
            right, _ = name_at(after + 1)
            aliases[left] = right
        else:
            at = position
            while at < end:
                if tokens[at] == "." and tokens[at + 2] == "(":
                    depth, at = 1, at + 3
                    while depth:
                        if tokens[at] == "(":
                            depth += 1
                        elif tokens[at] == ")":
                            depth -= 1
                        elif re.match(r"\\|[A-Za-z_]", tokens[at]):
                            net, at = name_at(at)
                            pins[net] = pins.get(net, 0) + 1
                            continue
                        at += 1
                    continue
                at += 1
        position = end + 1

    # A port joined to an inner net by an assignment is that net.
    for left, right in aliases.items():
        pins[right] = pins.get(right, 0) + pins.pop(left, 0)
        declared.discard(left)
        if left in ports:
            ports.discard(left)
            ports.add(right)
    return {net: (pins.get(net, 0), net in ports) for net in declared}


def read_spef_nets(path):
    names, nets, design, unit = {}, [], None, None
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*D_NET"):
                nets.append(line.split()[1])
                in_map = False
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*PORTS"):
                in_map = False
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                unit = line.split(None, 1)[1].strip()
    return design, unit, [names.get(net, net).replace("\\", "") for net in nets]


# CHECKS
class Report:
    def __init__(self):
        self.faults = 0

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.faults += 1
        return passed


def listed(names, count=5):
    if not names:
        return "none"
    names = sorted(names)
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and holds them to the routed DEF.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    report = Report()
    design = args.design

    # FILES
    files = {"lef": "%s.lef" % design, "netlist": "%s.v" % design}
    for corner in args.corners:
        files["lib " + corner] = "%s_%s.lib" % (design, corner)
        files["spef " + corner] = "%s_%s.spef" % (design, corner)
    for mode in ("func", "shift"):
        files["sdc " + mode] = os.path.join("constraints", "%s.sdc" % mode)
    paths = {key: os.path.join(args.views, name) for key, name in files.items()}
    present = {key: os.path.isfile(path) and os.path.getsize(path) > 0 for key, path in paths.items()}
    for key, path in paths.items():
        report.check(present[key], "%s present (%s)" % (key, path))
    if not report.check(os.path.isfile(args.def_path), "routed DEF present (%s)" % args.def_path):
        return 1
    die, ports = read_def_ports(args.def_path)
    signal_ports = {name: direction.lower() for name, (direction, use) in ports.items() if use not in ("POWER", "GROUND")}

    # CONSTRAINTS
    # Every file that a handed-off SDC sources must lie beside it.
    for mode in ("func", "shift"):
        if not present["sdc " + mode]:
            continue
        folder = os.path.dirname(paths["sdc " + mode])
        pending, seen = [paths["sdc " + mode]], set()
        while pending:
            sdc = pending.pop()
            seen.add(sdc)
            for line in open(sdc):
                source = re.match(r"\s*source\s+(.*?)\s*$", line)
                if not source:
                    continue
                local = re.search(r"\[file join \[file dirname \[info script\]\] (\S+?)\]", source.group(1))
                target = os.path.join(folder, local.group(1)) if local else source.group(1)
                if report.check(local is not None and os.path.isfile(target),
                                "%s sources %s from its own folder" % (os.path.basename(sdc), os.path.basename(target))):
                    if target.endswith(".sdc") and target not in seen:
                        pending.append(target)

    # ABSTRACT
    if present["lef"]:
        size, lef_pins = read_lef_macro(paths["lef"], design)
        if report.check(size is not None, "LEF has macro %s with a size" % design):
            report.check(abs(size[0] - die[0]) < 0.01 and abs(size[1] - die[1]) < 0.01,
                         "LEF size %.2f x %.2f against the die %.2f x %.2f" % (size + die))
        def_directions = {name: direction for name, (direction, use) in ports.items()}
        report.check(set(lef_pins) == set(def_directions),
                     "LEF pins (%d) against DEF ports (%d)%s" % (len(lef_pins), len(def_directions),
                     "" if set(lef_pins) == set(def_directions) else ": only in LEF %s; only in DEF %s" % (
                         listed(set(lef_pins) - set(def_directions)), listed(set(def_directions) - set(lef_pins)))))
        turned = [name for name in set(lef_pins) & set(def_directions) if lef_pins[name] != def_directions[name]]
        report.check(not turned, "LEF pin directions as in the DEF%s" % (": not so for " + listed(turned) if turned else ""))

    # TIMING MODELS
    clock_to_q = {}
    for corner in args.corners:
        if not present["lib " + corner]:
            continue
        cells = [cell for cell in read_liberty(paths["lib " + corner]).find("cell") if cell.name == design]
        if not report.check(len(cells) == 1, "%s Liberty has one cell %s" % (corner, design)):
            continue
        pins = liberty_pins(cells[0])
        report.check(set(pins) == set(signal_ports),
                     "%s Liberty pins (%d) against DEF signal ports (%d)%s" % (corner, len(pins), len(signal_ports),
                     "" if set(pins) == set(signal_ports) else ": only in Liberty %s; only in DEF %s" % (
                         listed(set(pins) - set(signal_ports)), listed(set(signal_ports) - set(pins)))))
        turned = [name for name in set(pins) & set(signal_ports) if pins[name] != signal_ports[name]]
        report.check(not turned, "%s Liberty pin directions as in the DEF%s" % (corner, ": not so for " + listed(turned) if turned else ""))
        clock_to_q[corner] = clock_to_output(cells[0])
        report.check(len(clock_to_q[corner]) > 0, "%s Liberty has clock-to-output arcs (%d outputs)" % (corner, len(clock_to_q[corner])))

    # The fast corner's view must not carry the slow corner's clock-to-output.
    if "slow" in clock_to_q and "fast" in clock_to_q:
        common = set(clock_to_q["slow"]) & set(clock_to_q["fast"])
        slower = [name for name in common if clock_to_q["fast"][name] >= clock_to_q["slow"][name]]
        if report.check(len(common) > 0, "outputs with clock-to-output at both corners (%d)" % len(common)):
            worst = {corner: max(clock_to_q[corner][name] for name in common) for corner in ("slow", "fast")}
            report.check(not slower, "fast clock-to-output below slow on every output (worst %.3f ns fast, %.3f ns slow)%s" % (
                worst["fast"], worst["slow"], ": not so for " + listed(slower) if slower else ""))

    # PARASITICS
    nets = read_netlist_nets(paths["netlist"], design) if present["netlist"] else None
    if present["netlist"]:
        report.check(nets is not None, "netlist has module %s" % design)
    # A port's net has metal at its pin even where nothing inside reads it.
    connected = {net for net, (count, port) in (nets or {}).items() if count >= 2 or port}
    for corner in args.corners:
        if not present["spef " + corner] or nets is None:
            continue
        spef_design, unit, spef_nets = read_spef_nets(paths["spef " + corner])
        report.check(spef_design == design, "%s SPEF is of design %s (unit %s)" % (corner, design, unit))
        names = set(spef_nets)
        report.check(len(names) == len(spef_nets), "%s SPEF names each net once" % corner)
        report.check(names == connected,
                     "%s SPEF nets (%d) against netlist nets on a port or with two pins or more (%d)%s" % (corner, len(names), len(connected),
                     "" if names == connected else ": only in SPEF %s; only in netlist %s" % (
                         listed(names - connected), listed(connected - names))))

    print("%d faults" % report.faults)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
