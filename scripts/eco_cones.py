#!/usr/bin/env python3
import argparse
import re
import sys


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# CELL LIBRARY
def read_lef_pins(paths):
    outputs = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "CLASS" and macro and pin is None and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return outputs, blocks


def read_liberty(paths):
    sequential = set()
    clock_pins = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                sequential.add(cell)
            pins = set()
            for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[match.end():match.end() + 600]
                if re.search(r"\bclock\s*:\s*true\b", tail.split("pin (")[0]):
                    pins.add(match.group(1))
            clock_pins[cell] = pins
    return sequential, clock_pins


# NETLIST
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(%s)\s*=\s*(%s)\s*;" % (IDENTIFIER, IDENTIFIER), body, re.M):
        aliases[clean(left)] = clean(right)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(%s)\s*\((.*?)\);" % IDENTIFIER, re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(%s)?\s*\)" % IDENTIFIER, connections):
            if net:
                pins[pin] = clean(net)
        # A bus pin takes a concatenation, most significant bit first.
        for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", connections, re.S):
            nets = re.findall(IDENTIFIER + r"|1'b[01]", bits + " ")
            for index, net in enumerate(reversed(nets)):
                pins["%s[%d]" % (pin, index)] = clean(net)
        cells[clean(name)] = (master, pins)
    return ports, aliases, cells


def read_layout_names(path):
    names = set()
    with open(path) as layout:
        for line in layout:
            match = re.match(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                names.add(clean(match.group(1) + " "))
    return names


def write_reference(out, owner, pin, reference):
    (kind, value), = reference.items()
    if kind == "pin":
        value = "%s %s" % tuple(value)
    elif kind == "keep":
        value = "-"
    out.write("pin %s %s %s %s\n" % (owner, pin, kind, value))


def main():
    parser = argparse.ArgumentParser(description="Lists the gates of the changed registers' fan-in cones for a functional ECO.")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the change edits")
    parser.add_argument("--registers", required=True, help="patterns of the existing registers whose next state changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, blocks = read_lef_pins(args.lef)
    sequential, clock_pins = read_liberty(args.liberty)
    ports, aliases, cells = read_netlist(args.synth)
    layout = read_layout_names(args.layout)
    if not cells or not layout:
        print("eco_cones: FAIL, no cells read from %s or %s" % (args.synth, args.layout))
        return 1

    def resolve_alias(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    sinks = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            print("eco_cones: FAIL, %s of %s is in no LEF" % (master, name))
            return 1
        for pin, net in pins.items():
            net = resolve_alias(net)
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))

    def is_boundary(name):
        master = cells[name][0]
        return master in sequential or master in blocks


    # CHANGED REGISTERS
    patterns = []
    with open(args.registers) as listing:
        for line in listing:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    registers = sorted(name for name in cells if cells[name][0] in sequential)
    new = [name for name in registers if name not in layout]
    changed = []
    for pattern in patterns:
        wildcard = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = [name for name in registers if wildcard.match(name)]
        if not matched:
            print("eco_cones: FAIL, %s matches no register of %s" % (pattern, args.synth))
            return 1
        for name in matched:
            if name not in layout:
                continue
            if name not in changed:
                changed.append(name)
    kept = set(name for name in cells if is_boundary(name) and name in layout) - set(changed)

    # CONES
    gates = []
    references = {}

    def reference(net):
        net = resolve_alias(net)
        if net in references:
            return references[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            print("eco_cones: FAIL, constant %s in a cone; expected a tie cell" % net)
            sys.exit(1)
        if ports.get(net) == "input":
            references[net] = {"port": net}
            return references[net]
        driver = drivers.get(net)
        if driver is None:
            print("eco_cones: FAIL, net %s has no driver" % net)
            sys.exit(1)
        if is_boundary(driver[0]):
            references[net] = {"pin": [db_name(driver[0]), driver[1]]}
            return references[net]
        # A net that also reaches an unchanged register or macro is the same
        # function in the layout, where it is found at that pin.
        for sink, pin in sinks.get(net, []):
            if sink in kept and pin not in clock_pins.get(cells[sink][0], set()):
                references[net] = {"pin": [db_name(sink), pin]}
                return references[net]
        master, pins = cells[driver[0]]
        gate = {"name": "%s%d" % (args.prefix, len(gates)), "master": master, "source": driver[0], "pins": {}}
        gates.append(gate)
        for pin, pin_net in pins.items():
            if pin in outputs[master]:
                gate["pins"][pin] = {"net": "%snet%d_%s" % (args.prefix, len(gates) - 1, pin)}
                if resolve_alias(pin_net) == net:
                    references[net] = gate["pins"][pin]
        for pin, pin_net in pins.items():
            if pin not in outputs[master]:
                gate["pins"][pin] = reference(pin_net)
        return references[net]

    sys.setrecursionlimit(100000)
    entries = []
    for name in new + changed:
        master, pins = cells[name]
        entry = {"name": db_name(name), "master": master, "new": name in new, "pins": {}}
        for pin, net in sorted(pins.items()):
            if pin in clock_pins.get(master, set()):
                entry["pins"][pin] = {"clock": net}
            elif pin in outputs[master]:
                entry["pins"][pin] = {"net": db_name(resolve_alias(net))} if name in new else {"keep": True}
                if name in new:
                    references[resolve_alias(net)] = {"pin": [db_name(name), pin]}
        entries.append(entry)
    for entry, name in zip(entries, new + changed):
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if pin in clock_pins.get(master, set()) or pin in outputs[master]:
                continue
            entry["pins"][pin] = reference(net)

    # One line a cell, then one line a pin: kind net, layout, port or pin,
    # with clock and keep for the pins that stay as they are.
    with open(args.out, "w") as out:
        for entry in entries:
            out.write("register %s %s %d\n" % (entry["name"], entry["master"], entry["new"]))
            for pin, reference in sorted(entry["pins"].items()):
                write_reference(out, entry["name"], pin, reference)
        for gate in gates:
            out.write("gate %s %s %s\n" % (gate["name"], gate["master"], db_name(gate["source"])))
            for pin, reference in sorted(gate["pins"].items()):
                write_reference(out, gate["name"], pin, reference)
    print("eco_cones: %d new registers, %d changed registers, %d gates in their cones" % (len(new), len(changed), len(gates)))
    for name in new:
        print("eco_cones: new register %s (%s)" % (name, cells[name][0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
