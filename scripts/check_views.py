#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tempfile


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


def read_lef_abstract(path, design):
    """The macro's header lines, each pin's lines without its antenna figures, its antenna figures, and its obstructions."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    match = re.search(r"^MACRO %s\s*\n(.*?)^END %s\s*$" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)

    def lines(block):
        return [" ".join(line.split()) for line in block.splitlines() if line.strip()]

    pins, antenna = {}, {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pins[name] = [line for line in lines(pin_body) if not line.startswith("ANTENNA")]
        antenna[name] = sorted(line for line in lines(pin_body) if line.startswith("ANTENNA"))
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    header = re.sub(r"^\s*PIN (\S+)\s*\n.*?^\s*END \1\s*$|^\s*OBS\s*\n.*?^\s*END\s*$", "", body, flags=re.S | re.M)
    return {"header": lines(header), "pins": pins, "antenna": antenna,
            "obstructions": lines(obstructions.group(1)) if obstructions else []}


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


def read_def_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;\s*\n(.*?)^END COMPONENTS", text, re.S | re.M)
    found = re.findall(r"^\s*- (\S+) (\S+)", section.group(1) if section else "", re.M)
    return {name.replace("\\", ""): master for name, master in found}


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


def read_netlist_instances(path, design):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(design), text, re.S | re.M)
    if not match:
        return None
    keywords = {"input", "output", "inout", "wire", "assign", "module", "supply0", "supply1"}
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(1), re.M)
    return {name.lstrip("\\"): master for master, name in found if master not in keywords}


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


# SDC
# Commands that reach for files or the environment, and the sign-off
# helper's procs, have no place in a handed-off SDC.
FILE_COMMANDS = re.compile(r"(?:^|[;\[{])\s*(source|open|exec|glob|load|cd|file|package|read_\w+)\b", re.M)
OUTSIDE_PATH = re.compile(r"(?:^|[\s\"{\[])((?:/|~/|\.\./)[^\s\"}\]]*)", re.M)
HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival|env\()")


def case_analysis(text):
    found = {}
    for value, port in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+?)\}?\s*\]", text, re.M):
        found[port.strip()] = value
    return found


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError("cannot pass %r to the timer" % text)
    return "{%s}" % text


# Port budgets stand against their clock ports, so nothing may name an
# internal pin, cell or net, and the insertion that they carry is stated once
# for each clock.
INTERNAL = re.compile(r"-reference_pin\b|\bget_(?:pins|cells|nets)\b")
INSERTION = re.compile(r"^#\s*insertion\s+(\S+)\s+-max\s+(\S+)\s+-min\s+(\S+)\s*$", re.M)
DELAY = re.compile(r"^\s*set_(input|output)_delay\s+(\S+)\s+(.*)$", re.M)
# The insertion stated for -max is the late mean arrival at the slow corner,
# the one for -min the early mean at the fast corner.
INSERTION_SIDE = {"slow": "max", "fast": "min"}


def port_budgets(text):
    """{(direction, port, clock, side, edge): ns} of every set_input_delay and set_output_delay."""
    budgets = {}
    for direction, value, options in DELAY.findall(text):
        clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^\s{}\]]+)\}?\s*\]", options)
        port = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\s*\]\s*$", options)
        if port is None:
            raise ValueError("set_%s_delay on no single port: %s" % (direction, options))
        sides = [side for side in ("max", "min") if re.search(r"-%s\b" % side, options)] or ["max", "min"]
        edges = [edge for edge in ("rise", "fall") if re.search(r"-%s\b" % edge, options)] or ["rise", "fall"]
        for side in sides:
            for edge in edges:
                key = (direction, (port.group(1) or port.group(2)).strip(), clock.group(1) if clock else "", side, edge)
                budgets[key] = float(value)
    return budgets


def timer_prelude(lefs, liberty, netlist, design):
    lines = ["read_lef %s" % tcl_word(lef) for lef in lefs]
    lines += ["read_liberty %s" % tcl_word(lib) for lib in liberty]
    lines += ["read_verilog %s" % tcl_word(netlist), "link_design %s" % tcl_word(design)]
    return "\n".join(lines) + "\n"


def sdc_read_script(sdc, spef, side, macros):
    """Reads the SDC alone, names each clock's source, then measures the mean arrival at the registers."""
    script = "puts \"CHECK read_sdc\"\nread_sdc %s\n" % tcl_word(sdc)
    script += ("foreach clock [all_clocks] {\n"
               "    puts \"CHECK clock [get_name $clock] [lmap pin [get_property $clock sources] {get_full_name $pin}]\"\n"
               "}\nputs \"CHECK end\"\n")
    if spef is None:
        return script
    return script + """read_spef %s
foreach clock [all_clocks] {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {%s}} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] { set gate [expr {$gate || [get_property $output is_clock]}] }
        set arrival [get_property $pin arrival_%s_rise]
        if {$gate || ![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival - $rise}]
        incr count
    }
    if {$count} { puts "CHECK insertion [get_name $clock] [expr {$sum / $count}] $count" }
}
""" % (tcl_word(spef), " ".join(macros), side)


def budget_script(project_sdc, written):
    """The project's budgets against the clock ports, as the constraints set them before the tree."""
    return ("set ::clock_tree_built 0\nread_sdc %s\nwrite_sdc -no_timestamp -digits 4 %s\nputs \"CHECK budgets\"\n" % (
        tcl_word(project_sdc), tcl_word(written)))


def run_timer(openroad, script, log_path):
    """(exit code, lines printed), or (None, [reason]) when the timer cannot start."""
    with open(log_path, "w") as log:
        try:
            code = subprocess.run([openroad, "-no_init", "-threads", "1", "-exit", script], stdout=log, stderr=subprocess.STDOUT,
                                  env=dict(os.environ, QT_QPA_PLATFORM="offscreen"), timeout=900).returncode
        except OSError as error:
            return None, [str(error)]
        except subprocess.TimeoutExpired:
            return None, ["no answer in 900 s"]
    return code, open(log_path, errors="replace").read().splitlines()


def start_timer(pool, openroad, prelude, body, folder, name):
    script = os.path.join(folder, name + ".tcl")
    with open(script, "w") as tcl:
        tcl.write(prelude + body)
    return pool.submit(run_timer, openroad, script, script + ".log")


def lef_block_macros(paths):
    names = []
    for path in paths:
        text = open(path, errors="replace").read()
        names += [name for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
                  if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M)]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[[0-9]+\]$", "", name)


def liberty_header(path, key):
    with open(path, errors="replace") as lib:
        for line in lib:
            match = re.match(r"\s*%s\s*:\s*\"?([-\d.eE+]+)\"?\s*;" % key, line)
            if match:
                return float(match.group(1))
            if re.match(r"\s*cell\s*\(", line):
                break
    return None


# CHECKS
class Report:
    def __init__(self):
        self.faults = 0

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.faults += 1
        return passed

    def note(self, message):
        print("note  " + message)


def listed(names, count=5):
    if not names:
        return "none"
    names = sorted(names)
    return ", ".join(names[:count]) + (" and %d more" % (len(names) - count) if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and holds them to the routed layout.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--constraints", nargs="+", required=True, help="the project SDC of each mode, in the order of --modes")
    parser.add_argument("--clone-table", required=True)
    parser.add_argument("--fill-cells", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="CLOCK:PORT for each clock every mode must define")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="timer sessions at once, one thread each")
    parser.add_argument("--release-lef", help="the released abstract, whose outline, pins and obstructions the LEF must keep")
    args = parser.parse_args()
    if len(args.constraints) != len(args.modes):
        parser.error("give one --constraints file for each mode")
    report = Report()
    design = args.design
    kit_liberty = {"slow": args.slow_liberty, "fast": args.fast_liberty}

    # FILES
    files = {"gds": "%s.gds" % design, "lef": "%s.lef" % design, "netlist": "%s.v" % design,
             "stages": "%s_stages.rpt" % design, "clones": "%s_clones.txt" % design, "manifest": "manifest.sha256"}
    for corner in args.corners:
        files["lib " + corner] = "%s_%s.lib" % (design, corner)
        files["spef " + corner] = "%s_%s.spef" % (design, corner)
    for mode in args.modes:
        files["sdc " + mode] = "%s_%s.sdc" % (design, mode)
    if not report.check(os.path.isdir(args.views), "views folder present (%s)" % args.views):
        print("%d faults" % report.faults)
        return 1
    paths = {key: os.path.join(args.views, name) for key, name in files.items()}
    present = {key: os.path.isfile(path) and os.path.getsize(path) > 0 for key, path in paths.items()}
    for key, path in paths.items():
        report.check(present[key], "%s present and not empty (%s)" % (key, path))
    extra = set(os.listdir(args.views)) - set(files.values())
    report.check(not extra, "views folder holds only the hand-off files%s" % (": also " + listed(extra) if extra else ""))
    for path in (args.def_path, args.gds, args.clone_table):
        if not report.check(os.path.isfile(path), "layout file present (%s)" % path):
            print("%d faults" % report.faults)
            return 1
    die, ports = read_def_ports(args.def_path)
    components = read_def_components(args.def_path)
    signal_ports = {name: direction.lower() for name, (direction, use) in ports.items() if use not in ("POWER", "GROUND")}

    # Each SDC is read by the timer alone at each corner, and the project's
    # budgets are written out as its constraints set them, in the background
    # while the rest is checked.
    work = tempfile.TemporaryDirectory(prefix="check_views.")
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    macros = lef_block_macros(args.lef)
    reads, budgets = {}, {}
    for mode, project_sdc in zip(args.modes, args.constraints):
        if not (present["sdc " + mode] and present["netlist"]):
            continue
        netlist = os.path.abspath(paths["netlist"])
        for corner in [corner for corner in args.corners if corner in kit_liberty]:
            spef = os.path.abspath(paths["spef " + corner]) if present["spef " + corner] and corner in INSERTION_SIDE else None
            body = sdc_read_script(os.path.abspath(paths["sdc " + mode]), spef, INSERTION_SIDE.get(corner), macros)
            reads[mode, corner] = start_timer(pool, args.openroad, timer_prelude(args.lef, kit_liberty[corner], netlist, design),
                                              body, work.name, "%s_%s" % (mode, corner))
        written = os.path.join(work.name, "%s_budgets.sdc" % mode)
        budgets[mode] = (written, start_timer(pool, args.openroad, timer_prelude(args.lef, args.slow_liberty, netlist, design),
                                              budget_script(os.path.abspath(project_sdc), written), work.name, mode + "_budgets"))

    # MANIFEST
    if present["manifest"]:
        recorded = {}
        for line in open(paths["manifest"]):
            match = re.match(r"([0-9a-f]{64}) [ *](\S+)\s*$", line)
            if report.check(match is not None, "manifest line reads as a checksum and a name: %s" % line.strip()):
                recorded[match.group(2)] = match.group(1)
        unlisted = [name for key, name in files.items() if key != "manifest" and name not in recorded]
        report.check(not unlisted, "manifest lists every hand-off file%s" % (": not " + listed(unlisted) if unlisted else ""))
        changed = [name for name in recorded if not os.path.isfile(os.path.join(args.views, name))
                   or sha256(os.path.join(args.views, name)) != recorded[name]]
        report.check(not changed, "every file as the manifest records it%s" % (": not so for " + listed(changed) if changed else ""))

    # GDS
    if present["gds"]:
        report.check(sha256(paths["gds"]) == sha256(args.gds), "GDS equal to the final GDS (%s)" % args.gds)

    # CONSTRAINTS
    stated = {}
    for mode, project_sdc in zip(args.modes, args.constraints):
        if not present["sdc " + mode]:
            continue
        name = files["sdc " + mode]
        text = open(paths["sdc " + mode]).read()
        commands = sorted(set(FILE_COMMANDS.findall(text)))
        report.check(not commands, "%s runs no command that reads files%s" % (name, ": uses " + listed(commands) if commands else ""))
        outside = sorted(set(OUTSIDE_PATH.findall(text)))
        report.check(not outside, "%s names no path outside the folder%s" % (name, ": names " + listed(outside) if outside else ""))
        helpers = sorted(set(HELPER.findall(text)))
        report.check(not helpers, "%s calls nothing of the sign-off helper%s" % (name, ": calls " + listed(helpers) if helpers else ""))
        internal = sorted(set(INTERNAL.findall(text)))
        report.check(not internal, "%s names no internal pin, cell or net%s" % (name, ": uses " + listed(internal) if internal else ""))
        stated[mode] = {}
        for clock, late, early in INSERTION.findall(text):
            stated[mode][clock] = {"max": float(late), "min": float(early)}
        wanted_clocks = [wanted.split(":")[0] for wanted in args.clocks]
        report.check(sorted(stated[mode]) == sorted(wanted_clocks), "%s states the insertion of %s%s" % (
            name, ", ".join(wanted_clocks), "" if sorted(stated[mode]) == sorted(wanted_clocks) else ": states %s" % listed(stated[mode])))
        wanted = case_analysis(open(project_sdc).read())
        found = case_analysis(text)
        report.check(found == wanted, "%s holds the case analysis of %s (%s)%s" % (
            name, project_sdc, ", ".join("%s=%s" % item for item in sorted(wanted.items())),
            "" if found == wanted else ": has %s" % (", ".join("%s=%s" % item for item in sorted(found.items())) or "none")))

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

    # A new layout under the released abstract keeps the outline, the pins
    # and their shapes, and the obstructions. Only the antenna figures, which
    # follow the wires and cells at each pin inside the block, may move.
    if args.release_lef and present["lef"]:
        ours = read_lef_abstract(paths["lef"], design)
        released = read_lef_abstract(args.release_lef, design) if os.path.isfile(args.release_lef) else None
        if report.check(ours is not None and released is not None, "release LEF has macro %s (%s)" % (design, args.release_lef)):
            report.check(ours["header"] == released["header"], "LEF macro header as the release's (%s)%s" % (
                " ".join(released["header"]), "" if ours["header"] == released["header"] else ": has " + " ".join(ours["header"])))
            report.check(set(ours["pins"]) == set(released["pins"]), "LEF pins (%d) as the release's (%d)%s" % (
                len(ours["pins"]), len(released["pins"]), "" if set(ours["pins"]) == set(released["pins"]) else
                ": only here %s; only in the release %s" % (listed(set(ours["pins"]) - set(released["pins"])),
                                                           listed(set(released["pins"]) - set(ours["pins"])))))
            common = set(ours["pins"]) & set(released["pins"])
            moved = [name for name in common if ours["pins"][name] != released["pins"][name]]
            report.check(not moved, "LEF pin directions, uses and shapes as the release's%s" % (
                ": not so for " + listed(moved) if moved else ""))
            report.check(ours["obstructions"] == released["obstructions"], "LEF obstructions as the release's (%d lines)" % (
                len(released["obstructions"])))
            figures = [name for name in common if ours["antenna"][name] != released["antenna"][name]]
            kinds = sorted({line.split()[0] for name in figures
                            for line in set(ours["antenna"][name]) ^ set(released["antenna"][name])})
            report.note("LEF antenna figures differ from the release's on %d of %d pins (%s)" % (
                len(figures), len(common), ", ".join(kinds) or "none"))

    # TIMING MODELS
    clock_to_q = {}
    for corner in args.corners:
        if not present["lib " + corner]:
            continue
        library = read_liberty(paths["lib " + corner])
        libraries = [group.name for group in library.children if group.kind == "library"]
        report.check(libraries == ["%s_%s" % (design, corner)], "%s Liberty is library %s_%s (has %s)" % (
            corner, design, corner, listed(libraries)))
        if corner in kit_liberty:
            for key, unit in (("nom_voltage", "V"), ("nom_temperature", "C")):
                wanted = liberty_header(kit_liberty[corner][0], key)
                found = liberty_header(paths["lib " + corner], key)
                report.check(wanted is not None and found == wanted, "%s Liberty %s %s %s, as the kit's %s" % (
                    corner, key, found, unit, os.path.basename(kit_liberty[corner][0])))
        cells = [cell for cell in library.find("cell") if cell.name == design]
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

    # NETLIST
    nets = read_netlist_nets(paths["netlist"], design) if present["netlist"] else None
    if present["netlist"]:
        instances = read_netlist_instances(paths["netlist"], design) or {}
        report.check(nets is not None and instances, "netlist has module %s with instances" % design)
        fill = {name for name, master in instances.items() if any(fnmatch.fnmatchcase(master, cell) for cell in args.fill_cells)}
        report.check(not fill, "netlist has no fill cell (%s)%s" % (" ".join(args.fill_cells), ": has " + listed(fill) if fill else ""))
        placed = {name: master for name, master in components.items()
                  if not any(fnmatch.fnmatchcase(master, cell) for cell in args.fill_cells)}
        report.check(set(instances) == set(placed),
                     "netlist instances (%d) against DEF instances without fill (%d)%s" % (len(instances), len(placed),
                     "" if set(instances) == set(placed) else ": only in netlist %s; only in DEF %s" % (
                         listed(set(instances) - set(placed)), listed(set(placed) - set(instances)))))
        swapped = [name for name in set(instances) & set(placed) if instances[name] != placed[name]]
        report.check(not swapped, "netlist cells as in the DEF%s" % (": not so for " + listed(swapped) if swapped else ""))

    # PARASITICS
    # A port's net has metal at its pin even where nothing inside reads it.
    connected = {net for net, (count, port) in (nets or {}).items() if count >= 2 or port}
    units = {}
    for corner in args.corners:
        if not present["spef " + corner] or nets is None:
            continue
        spef_design, unit, spef_nets = read_spef_nets(paths["spef " + corner])
        report.check(spef_design == design, "%s SPEF is of design %s" % (corner, design))
        match = re.match(r"([\d.eE+-]+)\s+PF$", unit or "")
        if report.check(match is not None, "%s SPEF capacitance unit in pF (%s)" % (corner, unit)):
            units[corner] = float(match.group(1))
        names = set(spef_nets)
        report.check(len(names) == len(spef_nets), "%s SPEF names each net once" % corner)
        report.check(names == connected,
                     "%s SPEF nets (%d) against netlist nets on a port or with two pins or more (%d)%s" % (corner, len(names), len(connected),
                     "" if names == connected else ": only in SPEF %s; only in netlist %s" % (
                         listed(names - connected), listed(connected - names))))

    # The corners' capacitance is scaled through the unit, so the slow one
    # must carry the larger.
    if "slow" in units and "fast" in units:
        report.check(units["slow"] > units["fast"], "slow SPEF holds more capacitance than the fast one (unit %.3g pF against %.3g pF)" % (
            units["slow"], units["fast"]))

    # STAGE REPORT
    groups = {register_group(name) for name in components}
    if present["stages"]:
        text = open(paths["stages"]).read()
        spef = re.search(r"wires: SPEF (\S+)", text)
        slow_spef = paths.get("spef slow", "")
        report.check(spef is not None and os.path.basename(spef.group(1)) == os.path.basename(slow_spef)
                     and os.path.realpath(os.path.dirname(spef.group(1))) == os.path.realpath(args.views),
                     "stage report timed with this folder's slow SPEF (names %s)" % (spef.group(1) if spef else "no SPEF"))
        summary = re.search(r"^(\d+) stages, (\d+) failing, (\d+) errors$", text, re.M)
        report.check(summary is not None, "stage report complete%s" % (" (%s)" % summary.group(0) if summary else ": no closing count"))
        named = set()
        for start, end in re.findall(r"^\d+ .*?(\S+) -> (\S+)$", text, re.M):
            named.update((start, end))
        unknown = {name for name in named if name.split(":")[0] not in groups and name.split(":")[0] not in components}
        report.check(named and not unknown, "stage report names %d groups, all in the routed DEF%s" % (
            len(named), ": not so for " + listed(unknown) if unknown else ""))

    # CLONE TABLE
    if present["clones"]:
        table = open(paths["clones"]).read()
        report.check(table == open(args.clone_table).read(), "clone table equal to this build's (%s)" % args.clone_table)
        rows = [line.split() for line in table.splitlines()[1:] if line.strip()]
        lost = []
        for row in rows:
            register = row[0].replace("\\", "")
            copies = int(row[2]) if len(row) > 2 and row[2].isdigit() else -1
            names = [register] + ["%s_clone%d" % (register, index) for index in range(copies)]
            if copies < 0 or any(name not in components for name in names) or "%s_clone%d" % (register, copies) in components:
                lost.append(register)
        report.check(rows and not lost, "clone table's %d registers and their copies as in the routed DEF%s" % (
            len(rows), ": not so for " + listed(lost) if lost else ""))

    # STAND-ALONE READ
    for (mode, corner), future in reads.items():
        name = files["sdc " + mode]
        code, lines = future.result()
        if code is None:
            report.check(False, "%s read at the %s corner: %s did not run: %s" % (name, corner, args.openroad, " | ".join(lines)))
            continue
        if "CHECK read_sdc" not in lines:
            report.check(False, "%s read by %s at the %s corner: the netlist did not load (exit %d): %s" % (
                name, args.openroad, corner, code, " | ".join(lines[-3:])))
            continue
        after = lines[lines.index("CHECK read_sdc") + 1:]
        read = after[:after.index("CHECK end")] if "CHECK end" in after else after
        complaints = [line for line in read if re.search(r"\b(error|warning)\b", line, re.I)]
        report.check(code == 0 and "CHECK end" in after and not complaints, "%s reads alone in a fresh %s at the %s corner (exit %d)%s" % (
            name, args.openroad, corner, code, ": " + " | ".join(complaints[:3]) if complaints else ""))
        clocks = {}
        measured = {}
        for line in after:
            words = line.split()
            if words[:2] == ["CHECK", "clock"] and len(words) > 2:
                clocks[words[2]] = " ".join(words[3:])
            if words[:2] == ["CHECK", "insertion"] and len(words) == 5:
                measured[words[2]] = float(words[3])
        if corner == args.corners[0]:
            for wanted in args.clocks:
                clock, port = wanted.split(":")
                report.check(clocks.get(clock) == port, "%s defines %s on port %s%s" % (
                    name, clock, port, "" if clocks.get(clock, port) == port else ": it is on %s" % (clocks[clock] or "nothing")))

        # The stated insertion is the mean that this layout gives, to 5 ps.
        side = INSERTION_SIDE.get(corner)
        if side is None:
            continue
        for wanted in args.clocks:
            clock = wanted.split(":")[0]
            have = stated.get(mode, {}).get(clock, {}).get(side)
            found = measured.get(clock)
            report.check(have is not None and found is not None and abs(have - found) <= 0.005,
                         "%s insertion of %s for -%s %s ns, the %s corner's mean %s arrival %s ns" % (
                             name, clock, side, "%.4f" % have if have is not None else "not stated", corner,
                             "late" if side == "max" else "early", "%.4f" % found if found is not None else "not measured"))

    # PORT BUDGETS
    # Each budget is the project's with the stated insertion added to an
    # input's and taken off an output's, to the SDC's 0.1 ps.
    for mode, (written, future) in budgets.items():
        name = files["sdc " + mode]
        code, lines = future.result()
        if not report.check(code == 0 and "CHECK budgets" in lines and os.path.isfile(written),
                            "%s: the project's budgets written by %s (%s)%s" % (
                                name, args.openroad, "exit %d" % code if code is not None else "no run",
                                "" if code == 0 else ": " + " | ".join(lines[-3:]))):
            continue
        project = port_budgets(open(written).read())
        handed = port_budgets(open(paths["sdc " + mode]).read())
        insertion = stated.get(mode, {})
        wrong = []
        for key, budget in sorted(project.items()):
            direction, port, clock, side, edge = key
            if key not in handed or clock not in insertion:
                wrong.append("%s -%s %s" % (port, side, "missing" if key not in handed else "on an unstated clock"))
                continue
            wanted = budget + (1 if direction == "input" else -1) * insertion[clock][side]
            if abs(handed[key] - wanted) > 0.00015:
                wrong.append("%s -%s %.4f, not %.4f" % (port, side, handed[key], wanted))
        extra = sorted("%s -%s" % (key[1], key[3]) for key in set(handed) - set(project))
        report.check(project and not wrong and not extra,
                     "%s port budgets (%d) each the project's plus or minus the stated insertion%s%s" % (
                         name, len(project), ": " + listed(sorted(set(wrong)), 3) if wrong else "",
                         "; not in the project's: " + listed(extra, 3) if extra else ""))
    pool.shutdown()
    work.cleanup()

    print("%d faults" % report.faults)
    return 1 if report.faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL  the view check could not run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
