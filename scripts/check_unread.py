#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
TEST_SIGNALS = {"test_scan_in", "test_scan_in_inverted", "test_scan_enable", "test_scan_enable_inverted"}
STATE_GROUPS = {"ff", "ff_bank", "latch", "latch_bank"}


class Unreadable(Exception):
    pass


# LIBERTY
def liberty_groups(path):
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "library", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = re.compile(r'\s*(?:(\});?|([A-Za-z_][\w.]*)\s*(?::[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n|\}|$))'
                           r'|\(\s*((?:"[^"]*"|[^()"])*)\)\s*(\{|;?)))')
    position = 0
    while True:
        match = statement.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Unreadable("%s:%d: cannot read %r" % (path, line, text[position:position + 60].strip()))
            break
        position = match.end()
        closing, key, value, arguments, opening = match.groups()
        if closing:
            if len(stack) == 1:
                raise Unreadable("%s: a group closes that never opened" % path)
            stack.pop()
        elif value is not None:
            stack[-1]["attributes"][key] = value.strip().strip('"')
        elif opening == "{":
            group = {"type": key, "name": arguments.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
    if len(stack) != 1:
        raise Unreadable("%s ends inside group %s" % (path, stack[-1]["type"]))
    return root


def read_cells(paths):
    cells = {}
    for path in paths:
        libraries = liberty_groups(path)["groups"]
        if not libraries or any(library["type"] != "library" for library in libraries):
            raise Unreadable("%s holds no library group" % path)
        for library in libraries:
            widths = {group["name"]: int(group["attributes"]["bit_width"])
                      for group in library["groups"] if group["type"] == "type" and "bit_width" in group["attributes"]}
            for group in library["groups"]:
                if group["type"] == "cell":
                    cells[group["name"]] = cell_view(group, widths, path)
    return cells


def cell_view(group, widths, path):
    kinds = {child["type"] for child in group["groups"]}
    pins = {}
    test_pins = set()
    for child in group["groups"]:
        if child["type"] in ("pin", "bus", "bundle"):
            attributes = child["attributes"]
            direction = attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise Unreadable("%s: pin %s of %s has direction %r" % (path, child["name"], group["name"], direction))
            width = widths.get(attributes.get("bus_type")) if child["type"] == "bus" else 1
            pins[child["name"]] = {"direction": direction, "function": attributes.get("function"), "width": width}
            if attributes.get("clock_gate_test_pin") == "true":
                test_pins.add(child["name"])
        elif child["type"] == "test_cell":
            for pin in child["groups"]:
                if pin["type"] == "pin" and pin["attributes"].get("signal_type") in TEST_SIGNALS:
                    test_pins.add(pin["name"])
    # The clock gate's latch is no register of the design.
    register = bool(kinds & STATE_GROUPS) and "clock_gating_integrated_cell" not in group["attributes"]
    return {"register": register, "pins": pins, "test_pins": test_pins}


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokens(path, text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if SIMPLE_NAME.match(value) else "escaped"
        yield kind, value, match.start()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Unreadable("%s:%d: cannot read %r" % (path, line, text[position:position + 40]))
    yield "end", None, position


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        with open(path) as netlist:
            self.text = netlist.read()
        self.stream = tokens(path, self.text)
        self.ahead = collections.deque()
        self.vectors = {}
        self.output_bits = []
        self.instances = []
        self.aliases = []
        self.parse()

    def fail(self, message):
        offset = self.token()[2]
        line = self.text.count("\n", 0, offset) + 1
        raise Unreadable("%s:%d: %s" % (self.path, line, message))

    def token(self, distance=0):
        while len(self.ahead) <= distance:
            self.ahead.append(next(self.stream))
        return self.ahead[distance]

    def peek(self):
        return self.token()[1]

    def take(self, expected=None):
        kind, value, _ = self.token()
        if kind == "end":
            self.ahead.clear()
            self.ahead.append((kind, value, len(self.text)))
            self.fail("ends early")
        if expected is not None and value != expected:
            self.fail("%r where %r belongs" % (value, expected))
        self.ahead.popleft()
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail("%r is not a name" % value)
        return value if kind == "name" else "\\" + value

    def integer(self):
        kind, value = self.take()
        if kind != "number":
            self.fail("%r is not a number" % value)
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def parse(self):
        self.take("module")
        self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not read")
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.token()[0] != "end":
            self.fail("more than one module; a flat netlist is expected")

    # Declarations
    def declaration(self):
        _, word = self.take()
        if self.peek() == "wire":
            self.take()
        bits = self.range()
        while True:
            name = self.identifier()
            if bits:
                self.vectors[name] = bits
            if word in ("output", "inout"):
                self.output_bits.extend(self.expand(name, bits))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expand(self, name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    # Expressions, as lists of net bits with None for a constant
    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.token()[0] == "number" and self.token(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, value, _ = self.token()
        if kind == "based":
            self.take()
            width = re.match(r"\d*", value).group()
            if not width:
                self.fail("constant %s has no width" % value)
            return [None] * int(width)
        if kind == "number":
            self.fail("unsized constant %s" % value)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            bits = self.vectors.get(name)
            if not bits:
                self.fail("%s is indexed but is no vector" % name)
            for index in (high, low):
                if not min(bits) <= index <= max(bits):
                    self.fail("%s[%d] lies outside [%d:%d]" % (name, index, bits[0], bits[1]))
            return self.expand(name, (high, low))
        return self.expand(name, self.vectors.get(name))

    def assignment(self):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source) or None in target:
                self.fail("assignment of %d bits to %d" % (len(source), len(target)))
            self.aliases.extend(zip(target, source))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.identifier()
        if self.peek() == "#":
            self.fail("instance parameters are not read")
        name = self.identifier().lstrip("\\")
        cell = self.cells.get(master)
        if cell is None:
            self.fail("cell %s of %s is in no Liberty file" % (master, name))
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            if pin not in cell["pins"]:
                self.fail("%s (%s) has no pin %s" % (name, master, pin))
            if pin in pins:
                self.fail("%s connects pin %s twice" % (name, pin))
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            width = cell["pins"][pin]["width"]
            if bits and width and len(bits) != width:
                self.fail("%s pin %s takes %d bits, not %d" % (name, pin, width, len(bits)))
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))


# READ NETS
# A net is read where it reaches an output port that is not a test port. The
# inputs of a cell that drives a read net are read in turn, except its scan
# pins, so a register that feeds only itself, the scan chain or other unread
# cells stays unread. Cells with no output, such as antenna diodes, read
# nothing.
def find_unread(netlist, test_ports):
    parent = {}

    def root(net):
        top = net
        while top in parent:
            top = parent[top]
        while net != top:
            parent[net], net = top, parent[net]
        return top

    for target, source in netlist.aliases:
        if source is not None and root(target) != root(source):
            parent[root(target)] = root(source)

    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = {}
    registers = []
    for number, (name, master, pins) in enumerate(netlist.instances):
        cell = netlist.cells[master]
        if cell["register"]:
            registers.append(number)
        inputs[number] = []
        for pin, bits in pins.items():
            direction = cell["pins"][pin]["direction"]
            for net in bits:
                if net is None:
                    continue
                net = root(net)
                if direction in ("output", "inout"):
                    drivers[net].append(number)
                if direction in ("input", "inout"):
                    loads[net].append((name, pin))
                    if pin not in cell["test_pins"]:
                        inputs[number].append(net)

    ports = set(root(net) for net in netlist.output_bits)
    read = set(root(net) for net in netlist.output_bits if not any(port.match(net) for port in test_ports))
    waiting = list(read)
    while waiting:
        net = waiting.pop()
        for number in drivers.get(net, ()):
            for source in inputs.pop(number, ()):
                if source not in read:
                    read.add(source)
                    waiting.append(source)

    unread = []
    for number in registers:
        name, master, pins = netlist.instances[number]
        cell = netlist.cells[master]
        nets = [root(net) for pin, bits in pins.items() for net in bits
                if net is not None and cell["pins"][pin]["direction"] == "output"]
        if any(net in read for net in nets):
            continue
        found = [load for net in nets for load in loads.get(net, ())]
        if found:
            why = "its loads reach no output port (%s" % ", ".join("%s %s" % load for load in found[:3])
            why += " and %d more)" % (len(found) - 3) if len(found) > 3 else ")"
        elif any(net in ports for net in nets):
            why = "its output reaches only a test port"
        else:
            why = "its output has no load"
        unread.append((name, master, why))
    return len(registers), unread


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + r"\Z")


# ALLOWED LIST
def read_allowed(path):
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 2 or not fields[1].strip():
                raise Unreadable("%s:%d: %s has no reason" % (path, number, fields[0]))
            entries.append((fields[0], glob(fields[0]), fields[1].strip(), "%s:%d" % (path, number)))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Lists the registers of a flat netlist whose outputs have no functional load.")
    parser.add_argument("netlist", help="flat gate-level Verilog, such as the final netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every cell in the netlist")
    parser.add_argument("--allowed", required=True,
                        help="registers that may be unread, a glob (* and ?) and its reason on each line")
    parser.add_argument("--test-ports", nargs="*", default=[], help="output ports that read nothing, such as scan_out*")
    args = parser.parse_args()

    try:
        entries = read_allowed(args.allowed)
        cells = read_cells(args.liberty)
        netlist = Netlist(args.netlist, cells)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print("check_unread: FAIL, cannot read the inputs: %s" % error)
        return 1

    registers, unread = find_unread(netlist, [glob(pattern) for pattern in args.test_ports])
    if not registers:
        print("check_unread: FAIL, no registers in %s" % args.netlist)
        return 1

    listed = collections.Counter()
    problems = []
    for name, master, why in unread:
        entry = next((entry for entry in entries if entry[1].match(name)), None)
        if entry:
            listed[entry[0]] += 1
        else:
            problems.append("%s (%s): %s" % (name, master, why))
    stale = [entry for entry in entries if not listed[entry[0]]]

    print("check_unread: %d registers in %s, %d unread" % (registers, args.netlist, len(unread)))
    for pattern, _, reason, where in entries:
        if listed[pattern]:
            print("listed  %d %s (%s): %s" % (listed[pattern], pattern, where, reason))
    for problem in problems:
        print("FAIL  " + problem)
    for pattern, _, _, where in stale:
        print("FAIL  %s (%s) matches no unread register" % (pattern, where))
    if problems or stale:
        parts = []
        if problems:
            parts.append("%d unread %s not listed" % (len(problems), "register" if len(problems) == 1 else "registers"))
        if stale:
            parts.append("%d stale %s in %s" % (len(stale), "entry" if len(stale) == 1 else "entries", args.allowed))
        print("check_unread: FAIL, %s" % ", ".join(parts))
        return 1
    print("check_unread: PASS, %d registers, 0 unread" % registers)
    return 0


if __name__ == "__main__":
    sys.exit(main())
