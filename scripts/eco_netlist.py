#!/usr/bin/env python3
import argparse
import re
import sys

import eco_cones


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def token(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\" + name + " "


# CONE LIST
def read_cones(path):
    cells = []
    pins = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "register":
                cells.append(("register", plain(fields[1]), fields[2], fields[3] == "1"))
                pins[plain(fields[1])] = []
            elif fields[0] == "gate":
                cells.append(("gate", plain(fields[1]), fields[2], False))
                pins[plain(fields[1])] = []
            elif fields[0] == "pin":
                value = [plain(field) for field in fields[4:]]
                pins[plain(fields[1])].append((fields[2], fields[3], value))
            else:
                raise ValueError("unread cone line: " + line.strip())
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description="Makes the change's cones in the released synthesis netlist.")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--cones", required=True, help="cone list of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, blocks = eco_cones.read_lef_pins(args.lef)
    sequential, _ = eco_cones.read_liberty(args.liberty)
    with open(args.netlist) as netlist:
        text = netlist.read()
    ports, aliases, cells = eco_cones.read_netlist(args.netlist)
    cone_cells, cone_pins = read_cones(args.cones)

    # INSTANCE TEXT
    # Unchanged cells keep their text, so the netlist reads as the released one.
    body_start = text.index(";") + 1
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(%s)\s*\((.*?)\);\n?" % eco_cones.IDENTIFIER, re.M | re.S)
    spans = {}
    for match in pattern.finditer(text, body_start):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        spans[eco_cones.clean(match.group(2))] = match.span()
    if len(spans) != len(cells):
        print("eco_netlist: FAIL, %d cell texts for %d cells" % (len(spans), len(cells)))
        return 1

    pins = {name: dict(cell_pins) for name, (master, cell_pins) in cells.items()}
    masters = {name: master for name, (master, cell_pins) in cells.items()}
    changed = set()

    def resolve(kind, value):
        if kind == "net":
            return value[0]
        if kind == "port":
            return value[0]
        if kind == "pin":
            name, pin = value
            if name not in pins or pin not in pins[name]:
                raise KeyError("%s/%s is not in %s" % (name, pin, args.netlist))
            return pins[name][pin]
        raise KeyError("reference %s has no meaning in a netlist" % kind)

    # NEW CELLS
    new_nets = []
    for kind, name, master, new in cone_cells:
        if kind == "gate" or new:
            if name in pins:
                print("eco_netlist: FAIL, %s is already in %s" % (name, args.netlist))
                return 1
            pins[name] = {}
            masters[name] = master
            changed.add(name)
            for pin, reference, value in cone_pins[name]:
                if reference == "net":
                    pins[name][pin] = value[0]
                    if value[0] not in new_nets:
                        new_nets.append(value[0])
    for kind, name, master, new in cone_cells:
        for pin, reference, value in cone_pins[name]:
            if reference == "clock":
                pins[name][pin] = value[0]
            elif reference == "keep" or (reference == "net" and (kind == "gate" or new)):
                continue
            else:
                old = pins[name].get(pin)
                pins[name][pin] = resolve(reference, value)
                if old != pins[name][pin]:
                    changed.add(name)

    # DEAD LOGIC
    read_nets = {}
    for name, cell_pins in pins.items():
        for pin, net in cell_pins.items():
            if pin not in outputs[masters[name]]:
                read_nets[net] = read_nets.get(net, 0) + 1
    kept_nets = set(aliases.values()) | set(aliases) | set(net for net, direction in ports.items() if direction != "input")
    drivers = {}
    for name, cell_pins in pins.items():
        for pin, net in cell_pins.items():
            if pin in outputs[masters[name]]:
                drivers[net] = name
    removed = []
    queue = [net for name in changed for pin, net in cells.get(name, ("", {}))[1].items()
             if pin not in outputs.get(masters[name], ())]
    while queue:
        net = queue.pop()
        if read_nets.get(net, 0) or net in kept_nets or net not in drivers:
            continue
        name = drivers.pop(net)
        if masters[name] in sequential or masters[name] in blocks:
            continue
        if any(read_nets.get(other, 0) or other in kept_nets for pin, other in pins[name].items() if pin in outputs[masters[name]]):
            continue
        for pin, other in pins[name].items():
            if pin not in outputs[masters[name]]:
                read_nets[other] -= 1
                queue.append(other)
        removed.append(name)
        del pins[name]

    # TEXT
    def cell_text(name):
        connections = ",\n".join("    .%s(%s)" % (pin, token(net)) for pin, net in sorted(pins[name].items()))
        return "  %s %s (\n%s\n  );\n" % (masters[name], token(name), connections)

    edits = []
    for name in removed:
        edits.append((spans[name], ""))
    for name in changed:
        if name in spans and name not in removed:
            edits.append((spans[name], cell_text(name)))
    edits.sort()
    first = min(start for start, end in spans.values())
    pieces = [text[:first]]
    pieces.append("".join("  wire %s;\n" % token(net) for net in new_nets))
    position = first
    for (start, end), replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    last = max(end for start, end in spans.values())
    pieces.append(text[position:last])
    pieces.append("".join(cell_text(name) for name in sorted(changed) if name not in spans))
    pieces.append(text[last:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    added = len([name for name in changed if name not in spans])
    print("eco_netlist: %d cells added, %d rewired, %d removed, written to %s" % (added, len(changed) - added, len(removed), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
