#!/usr/bin/env python3
"""No gate with a constant input may drive a pin of a macro.

A pin of an SRAM that never changes is tied where the SRAM is instantiated. A
constant that crosses a unit's kept port instead reaches the macro through a
gate with a tied input, a net that the layout's repair takes as a constant and
leaves unbuffered. This check reads a flat netlist with the Liberty files of
its cells and macros, finds the constant nets (tie cells, literal constants
and gates whose inputs are all constant), and fails on every macro input pin
that a gate with a constant input drives. A register's tied reset or scan
input does not count, since a register is not a gate.
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_liberty(paths):
    """Per cell: the output pins with their functions, the input pins, and
    whether the cell holds state."""
    cells = {}
    for path in paths:
        try:
            with open(path) as liberty:
                text = liberty.read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        if not starts:
            raise Unreadable(f"{path}: no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs, inputs = {}, set()
            pin_starts = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for number, match in enumerate(pin_starts):
                stop = pin_starts[number + 1].start() if number + 1 < len(pin_starts) else len(body)
                block = body[match.end():stop]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', block)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                if direction.group(1) == "output":
                    outputs[match.group(2)] = function.group(1).strip() if function else None
                elif direction.group(1) == "input":
                    inputs.add(match.group(2))
            state = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = {"outputs": outputs, "inputs": inputs, "state": state}
    return cells


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def bits(expression):
    """The nets of one connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"connection '{expression[:60]}' is not closed")
        return [clean(part) for part in expression[1:-1].split(",") if part.strip()]
    return [clean(expression)] if expression else []


def read_netlist(path):
    """Instances with their masters and pin connections, one flat module."""
    try:
        with open(path) as netlist:
            text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in ("input", "output", "wire", "inout", "assign"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: statement not read: '{statement[:80]}'")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", body):
            pins[pin.group(1)] = bits(pin.group(2) or "")
        instances[name] = (master, pins)
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, not one flat module")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="the macros' Liberty files")
    parser.add_argument("--macros", type=int, required=True, help="how many macros the netlist must hold")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        macros = read_liberty(args.macro_liberty)
        instances = read_netlist(args.netlist)
    except Unreadable as error:
        print(f"check-macro-pins: FAIL, {error}")
        return 1

    unknown = sorted({master for master, _ in instances.values() if master not in cells and master not in macros})
    if unknown:
        print(f"check-macro-pins: FAIL, cells without a Liberty view: {' '.join(unknown[:10])}")
        return 1

    driver = {}
    for name, (master, pins) in instances.items():
        view = cells.get(master) or macros[master]
        for pin, nets in pins.items():
            if pin in view["outputs"]:
                for net in nets:
                    driver[net] = (name, master, pin)

    constant = {}

    def is_constant(net, depth=0):
        if net in constant:
            return constant[net]
        if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+|[01]", net):
            return True
        found = False
        source = driver.get(net)
        if source and depth < 64:
            name, master, pin = source
            view = cells.get(master)
            if view and not view["state"]:
                if view["outputs"].get(pin) in ("0", "1"):
                    found = True
                else:
                    inputs = [n for p, nets in instances[name][1].items() if p in view["inputs"] for n in nets]
                    found = bool(inputs) and all(is_constant(n, depth + 1) for n in inputs)
        constant[net] = found
        return found

    sys.setrecursionlimit(10000)
    found_macros = 0
    read_pins = 0
    misses = []
    for name, (master, pins) in sorted(instances.items()):
        if master not in macros:
            continue
        found_macros += 1
        for pin, nets in sorted(pins.items()):
            if pin not in macros[master]["inputs"]:
                continue
            for position, net in enumerate(nets):
                read_pins += 1
                bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                source = driver.get(net)
                if source is None:
                    continue
                gate, gate_master, _ = source
                view = cells.get(gate_master)
                if view is None or view["state"] or set(view["outputs"].values()) <= {"0", "1"}:
                    continue
                tied = sorted(p for p, n in instances[gate][1].items() if p in view["inputs"] and any(is_constant(x) for x in n))
                if tied:
                    misses.append(f"{name}/{bit} driven by {gate} ({gate_master}) with constant input {','.join(tied)}")

    with open(args.report, "w") as report:
        report.write(f"# macro input pins driven by a gate with a constant input, {args.netlist}\n")
        report.write(f"# {found_macros} macros, {read_pins} input pin bits read\n")
        for line in misses:
            report.write(line + "\n")
    if found_macros != args.macros:
        print(f"check-macro-pins: FAIL, {found_macros} macros in {args.netlist}, not {args.macros}")
        return 1
    if misses:
        for line in misses[:20]:
            print(line)
        print(f"check-macro-pins: FAIL, {len(misses)} macro pin bits behind a gate with a constant input ({args.report})")
        return 1
    print(f"check-macro-pins: pass, {found_macros} macros, {read_pins} input pin bits, none behind a gate with a constant input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
