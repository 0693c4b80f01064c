#!/usr/bin/env python3
import random
import re
import sys


class NetlistError(Exception):
    pass


# CELL FUNCTIONS
def read_functions(paths):
    """Output function of every combinational cell and the pins of the flops."""
    functions = {}
    flops = {}
    for path in paths:
        with open(path) as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                flops[cell] = body
                continue
            outputs = {}
            for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[match.end():]
                following = re.search(r'\bpin\s*\(', tail)
                block = tail[:following.start()] if following else tail
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', block)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                if direction and direction.group(1) == "output" and function:
                    outputs[match.group(1)] = function.group(1)
            if outputs:
                functions[cell] = outputs
    return functions, flops


def compile_function(text):
    """Liberty function to a Python expression over pin words."""
    if text.strip() in ("0", "1"):
        return compile("mask" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    if re.search(r"[^\w\s()&|^~]", expression):
        raise NetlistError(f"function '{text}' cannot be read")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return compile(expression, text, "eval")


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Cells with their pin connections, the ports, and the assigns."""
    with open(path) as netlist:
        text = re.sub(r"//.*", "", netlist.read())
    cells = {}
    ports = {"input": [], "output": []}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), clean(width.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[words[0]].append(f"{name}[{bit}]")
            else:
                ports[words[0]].append(clean(rest))
            continue
        if words[0] == "assign":
            target, source = statement[len("assign"):].split("=")
            assigns.append((clean(target), clean(source)))
            continue
        if words[0] in ("module", "endmodule", "wire", "inout") or statement.startswith("endmodule"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        cells[name] = (master, pins)
    return cells, ports, assigns


# SIMULATION
class Simulation:
    """Random words on every register output and input port, with each
    register copy holding its source's value, evaluated through the logic."""

    def __init__(self, cells, ports, assigns, functions, flops, width, seed, held, words=None):
        self.width = width
        self.mask = (1 << width) - 1
        self.cells = cells
        self.driver = {}
        self.values = {}
        generator = random.Random(seed)
        for name, (master, pins) in cells.items():
            if master in functions:
                for pin, net in pins.items():
                    if pin in functions[master]:
                        self.driver[net] = (name, pin)
        register_q = {}
        for name, (master, pins) in cells.items():
            if master in flops:
                for pin in ("Q", "Q_N"):
                    if pin in pins:
                        register_q[name] = pins[pin]
        for name in sorted(register_q):
            source = re.sub(r"_clone\d+$", "", name)
            if source != name and source in register_q:
                continue
            self.values[register_q[name]] = generator.getrandbits(width)
        self.copy_of = {}
        for name, net in register_q.items():
            source = re.sub(r"_clone\d+$", "", name)
            if source != name and source in register_q:
                self.copy_of[net] = register_q[source]
                self.values[net] = self.values.setdefault(register_q[source], generator.getrandbits(width))
        for port in ports["input"]:
            self.values[port] = generator.getrandbits(width)
        for net, word in (words or {}).items():
            if net not in self.values:
                raise NetlistError(f"{net} is neither a register output nor an input port")
            self.values[net] = word & self.mask
        for name, net in register_q.items():
            source = re.sub(r"_clone\d+$", "", name)
            if source != name and source in register_q:
                self.values[net] = self.values[register_q[source]]
        for port, value in held.items():
            if port not in self.values:
                raise NetlistError(f"held input {port} is not a port of the netlist")
            self.values[port] = self.mask if value else 0
        for target, source in assigns:
            self.driver.setdefault(target, ("assign", source))
        self.functions = {master: {pin: compile_function(text) for pin, text in outputs.items()}
                          for master, outputs in functions.items()}
        self.masters = {name: master for name, (master, _) in cells.items()}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                if re.fullmatch(r"1'b[01]", current):
                    self.values[current] = self.mask if current.endswith("1") else 0
                    stack.pop()
                    continue
                raise NetlistError(f"net {current} has no driver that the simulation can evaluate")
            cell, pin = self.driver[current]
            if cell == "assign":
                inputs = {"source": pin}
            else:
                master, pins = self.cells[cell]
                inputs = {name: other for name, other in pins.items() if name not in self.functions[master]}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise NetlistError(f"loop through net {current}")
                stack.extend(missing)
                continue
            if cell == "assign":
                self.values[current] = self.values[pin]
            else:
                words = {name: self.values[other] for name, other in inputs.items()}
                self.values[current] = eval(self.functions[self.masters[cell]][pin], {}, {"pins": words, "mask": self.mask}) & self.mask
            stack.pop()
        return self.values[net]


    # CONES
    def support(self, net):
        """The register outputs, ports and constants that a net depends on."""
        leaves, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in self.driver:
                leaves.add(current)
                continue
            cell, pin = self.driver[current]
            if cell == "assign":
                stack.append(pin)
                continue
            master, pins = self.cells[cell]
            stack.extend(other for name, other in pins.items() if name not in self.functions[master])
        return leaves

    def cone(self, net, words, width):
        """A net's value for given words on every leaf of its cone."""
        mask = (1 << width) - 1
        values = dict(words)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in self.driver:
                if re.fullmatch(r"1'b[01]", current):
                    values[current] = mask if current.endswith("1") else 0
                    stack.pop()
                    continue
                raise NetlistError(f"leaf {current} of the cone of {net} has no value")
            cell, pin = self.driver[current]
            inputs = {"source": pin} if cell == "assign" else \
                {name: other for name, other in self.cells[cell][1].items() if name not in self.functions[self.cells[cell][0]]}
            missing = [other for other in inputs.values() if other not in values]
            if missing:
                stack.extend(missing)
                continue
            if cell == "assign":
                values[current] = values[pin]
            else:
                pins = {name: values[other] for name, other in inputs.items()}
                values[current] = eval(self.functions[self.cells[cell][0]][pin], {}, {"pins": pins, "mask": mask}) & mask
            stack.pop()
        return values[net]


def main():
    print("netlist_signals.py is a module of the metal-only change's planner", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
