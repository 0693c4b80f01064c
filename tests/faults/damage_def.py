#!/usr/bin/env python3
import argparse
import re
import sys


def component_names(lines, pattern):
    found = []
    inside = False
    for line in lines:
        if re.match(r"\s*COMPONENTS \d+ ;", line):
            inside = True
        elif re.match(r"\s*END COMPONENTS", line):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) ", line)
            if match and re.fullmatch(pattern, match.group(1) + " " + match.group(2)):
                found.append(match.group(1))
    return found


# SWAPPED SCAN INPUTS
# The scan inputs of the first scan flop of each group trade places, which
# joins the two chains that hold them crosswise.
def swap_scan(lines, first, second):
    flops = [component_names(lines, r"%s\S* sg13g2_sdf\S+" % re.escape(prefix))[:1] for prefix in (first, second)]
    if not all(flops):
        sys.exit("damage_def: no scan flop named %s* or %s*" % (first, second))
    names = [group[0] for group in flops]
    pins = ["( %s SCD )" % name for name in names]
    swapped = 0
    for index, line in enumerate(lines):
        if pins[0] in line or pins[1] in line:
            lines[index] = line.replace(pins[0], "\0").replace(pins[1], pins[0]).replace("\0", pins[1])
            swapped += 1
    if swapped != 2:
        sys.exit("damage_def: the scan inputs of %s and %s sit on %d net lines, not 2" % (names[0], names[1], swapped))
    print("damage_def: swapped the scan inputs of %s and %s" % tuple(names))


# CHANGED GATE
def change_master(lines, old, new):
    names = component_names(lines, r"\S+ %s" % re.escape(old))
    if not names:
        sys.exit("damage_def: no instance of %s" % old)
    for index, line in enumerate(lines):
        if re.match(r"\s*- %s %s " % (re.escape(names[0]), re.escape(old)), line):
            lines[index] = line.replace(" %s " % old, " %s " % new, 1)
            print("damage_def: %s is now %s, was %s" % (names[0], new, old))
            return
    sys.exit("damage_def: cannot find the line of %s" % names[0])


# REMOVED INSTANCE
def remove_first(lines, pattern):
    names = component_names(lines, r"(%s) \S+" % pattern)
    if not names:
        sys.exit("damage_def: no instance matches %s" % pattern)
    for index, line in enumerate(lines):
        if re.match(r"\s*- %s " % re.escape(names[0]), line):
            del lines[index]
            print("damage_def: removed %s" % names[0])
            return


# FLIPPED MACRO
def flip(lines, name):
    flipped = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- %s \S+ .*\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;.*)" % re.escape(name), line, re.S)
        if match and match.group(2) in flipped:
            lines[index] = match.group(1) + flipped[match.group(2)] + match.group(3)
            print("damage_def: %s turned from %s to %s" % (name, match.group(2), flipped[match.group(2)]))
            return
    sys.exit("damage_def: no placed instance %s" % name)


def database_units(lines):
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    sys.exit("damage_def: no UNITS line")


def nets_section(lines):
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        sys.exit("damage_def: no NETS section")
    stop = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    return start, stop


def net_line(lines, name):
    start, stop = nets_section(lines)
    for index in range(start, stop):
        if re.match(r"\s*- %s(\s|$)" % re.escape(name), lines[index]):
            return index
    sys.exit("damage_def: no net %s" % name)


# MOVED INSTANCES
# Every instance whose name matches moves by the same offset, in um.
def move(lines, pattern, dx, dy):
    units = database_units(lines)
    moved = []
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)", line, re.S)
        if match and re.fullmatch(pattern, match.group(2)):
            x = int(match.group(3)) + round(dx * units)
            y = int(match.group(4)) + round(dy * units)
            lines[index] = "%s%d %d%s" % (match.group(1), x, y, match.group(5))
            moved.append(match.group(2))
    if not moved:
        sys.exit("damage_def: no placed instance matches %s" % pattern)
    print("damage_def: moved %d instances (%s) by (%g, %g) um" % (len(moved), moved[0] if len(moved) == 1 else moved[0] + " ...", dx, dy))


# Takes the pin off the line of its net and returns the net's name, or None
# for an open pin when that is allowed.
def take_pin(lines, instance, pin, open_allowed=False):
    token = re.compile(r" \( %s %s \)(?= |$)" % (re.escape(instance), re.escape(pin)))
    start, stop = nets_section(lines)
    net = None
    for index in range(start, stop):
        if lines[index].lstrip().startswith("- "):
            net = lines[index].split()[1]
        if token.search(lines[index].rstrip("\n")):
            lines[index] = token.sub("", lines[index].rstrip("\n"), count=1) + "\n"
            return net
    if open_allowed:
        return None
    sys.exit("damage_def: %s %s is on no net" % (instance, pin))


# DISCONNECTED PIN
def disconnect(lines, instance, pin):
    net = take_pin(lines, instance, pin)
    print("damage_def: %s %s taken off %s" % (instance, pin, net))


# RECONNECTED PIN
def reconnect(lines, instance, pin, target):
    index = net_line(lines, target)
    net = take_pin(lines, instance, pin, open_allowed=True)
    lines[index] = re.sub(r"(\s*- %s)" % re.escape(target), lambda match: "%s ( %s %s )" % (match.group(1), instance, pin), lines[index], count=1)
    print("damage_def: %s %s moved from %s to %s" % (instance, pin, net or "no net", target))


# BUFFERED TIE NET
# A new buffer at the tie cell takes over all the tie's loads. The tie net
# keeps its routing, which no longer matches its pins.
def buffer_tie(lines, tie):
    start, stop = nets_section(lines)
    first = next((index for index in range(start, stop)
                  if lines[index].lstrip().startswith("- ") and re.search(r"\( %s \S+ \)" % re.escape(tie), lines[index])), None)
    if first is None:
        sys.exit("damage_def: %s drives no net" % tie)
    last = next(index for index in range(first, stop) if lines[index].rstrip().endswith(";"))
    text = " ".join(line.strip() for line in lines[first:last + 1])
    head, options = re.split(r"\s\+\s", text + " ", 1)
    net = head.split()[1]
    members = re.findall(r"\( (\S+) (\S+) \)", head)
    output = [pin for instance, pin in members if instance == tie]
    loads = [member for member in members if member[0] != tie]
    if len(output) != 1 or not loads:
        sys.exit("damage_def: %s net %s has no single output and loads" % (tie, net))
    place = None
    for line in lines:
        place = re.match(r"\s*- %s \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % re.escape(tie), line)
        if place:
            break
    if not place:
        sys.exit("damage_def: no placed instance %s" % tie)

    name = "%s_damage_buffer" % tie
    lines[first:last + 1] = [
        "    - %s ( %s %s ) ( %s A ) + %s\n" % (net, tie, output[0], name, options.strip()),
        "    - %s_net ( %s X ) %s + USE SIGNAL ;\n" % (name, name, " ".join("( %s %s )" % load for load in loads)),
    ]
    components = next(index for index, line in enumerate(lines) if re.match(r"COMPONENTS \d+ ;", line))
    lines.insert(components + 1, "    - %s sg13g2_buf_1 + PLACED ( %s %s ) %s ;\n" % (name, place.group(1), place.group(2), place.group(3)))
    for index, line in enumerate(lines):
        match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            lines[index] = "%s %d ;\n" % (match.group(1), int(match.group(2)) + 1)
    print("damage_def: %s now drives %s, which drives the %d loads of %s" % (tie, name, len(loads), net))


def adjust_count(lines, section, change):
    for index, line in enumerate(lines):
        match = re.match(r"%s (\d+) ;" % section, line)
        if match:
            lines[index] = "%s %d ;\n" % (section, int(match.group(1)) + change)
            return
    sys.exit("damage_def: no %s section" % section)


def net_statements(lines):
    start, stop = nets_section(lines)
    first = None
    for index in range(start + 1, stop):
        if lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            yield first, index
            first = None


# The lines of a net statement that hold its pins, up to the first option.
def pin_lines(lines, first, last):
    found = []
    for index in range(first, last + 1):
        found.append(index)
        if re.search(r"(^|\s)\+(\s|$)", lines[index]):
            break
    return found


def split_options(line):
    parts = re.split(r"(?<=\s)(?=\+(?:\s|$))", line, 1)
    return parts[0], parts[1] if len(parts) > 1 else ""


PIN_TOKEN = re.compile(r"\( (\S+) (\S+) \)")


# REMOVED INSTANCES
# Every instance whose name matches goes, with its pins on the nets. A net
# left with no pins goes too, routing and all.
def remove(lines, pattern):
    names = set(component_names(lines, r"(%s) \S+" % pattern))
    if not names:
        sys.exit("damage_def: no instance matches %s" % pattern)
    components = [index for index, line in enumerate(lines)
                  if re.match(r"\s*- (\S+) \S+ .*\+ (?:FIXED|PLACED|UNPLACED|COVER)", line)
                  and line.split()[1] in names]
    for index in reversed(components):
        del lines[index]

    dropped = []
    pins = 0
    for first, last in reversed(list(net_statements(lines))):
        indices = pin_lines(lines, first, last)
        members = [member for index in indices for member in PIN_TOKEN.findall(split_options(lines[index])[0])]
        gone = [member for member in members if member[0] in names]
        if not gone:
            continue
        if len(gone) == len(members):
            dropped.append(lines[first].split()[1])
            del lines[first:last + 1]
            continue
        pins += len(gone)
        for index in indices:
            head, options = split_options(lines[index])
            indent = head[:len(head) - len(head.lstrip())]
            head = PIN_TOKEN.sub(lambda match: "" if match.group(1) in names else match.group(0), head)
            lines[index] = indent + re.sub(r"  +", " ", head.strip()) + (" " + options if options else "\n")
    adjust_count(lines, "COMPONENTS", -len(components))
    adjust_count(lines, "NETS", -len(dropped))
    print("damage_def: removed %d instances (%s), %d nets and %d pins on other nets" % (
        len(components), " ".join(sorted(names)[:3]) + (" ..." if len(names) > 3 else ""), len(dropped), pins))


# CHANGED MASTER OF ONE INSTANCE
def set_master(lines, name, master):
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- %s )(\S+)( .*)" % re.escape(name), line, re.S)
        if match and "+" in match.group(3):
            lines[index] = match.group(1) + master + match.group(3)
            print("damage_def: %s is now %s, was %s" % (name, master, match.group(2)))
            return
    sys.exit("damage_def: no instance %s" % name)


# OVERLOADED TIE
# Pins held by the nearest other function ties of the same master move onto
# the tie's net until it holds the count asked for. Their constant stays the
# same.
def fill_tie(lines, tie, count):
    placed = re.findall(r"^\s*- (\S+) (sg13g2_tie(?:hi|lo)) .*\( (-?\d+) (-?\d+) \)", "".join(lines[:nets_section(lines)[0]]), re.M)
    masters = {name: master for name, master, _, _ in placed}
    places = {name: (int(x), int(y)) for name, _, x, y in placed}
    if tie not in masters:
        sys.exit("damage_def: %s is no placed tie cell" % tie)
    target = None
    donors = []
    for first, last in net_statements(lines):
        indices = pin_lines(lines, first, last)
        members = [(index, member) for index in indices for member in PIN_TOKEN.findall(split_options(lines[index])[0])]
        drivers = [instance for _, (instance, _) in members if instance in masters]
        if tie in drivers:
            target = (first, len(members) - 1)
        elif len(drivers) == 1 and masters[drivers[0]] == masters[tie] and not drivers[0].startswith("spare_"):
            distance = abs(places[drivers[0]][0] - places[tie][0]) + abs(places[drivers[0]][1] - places[tie][1])
            donors.extend((distance, entry) for entry in members if entry[1][0] not in (drivers[0], "PIN"))
    if target is None:
        sys.exit("damage_def: %s drives no net" % tie)
    wanted = count - target[1]
    if wanted < 1 or len(donors) < wanted:
        sys.exit("damage_def: %s holds %d pins and %d can be moved onto it" % (tie, target[1], len(donors)))
    moved = [entry for _, entry in sorted(donors, key=lambda donor: donor[0])[:wanted]]
    for index, (instance, pin) in moved:
        lines[index] = lines[index].replace(" ( %s %s )" % (instance, pin), "", 1)
    net = lines[target[0]].split()[1]
    lines[target[0]] = lines[target[0]].replace("- %s " % net, "- %s %s " % (net, " ".join("( %s %s )" % member for _, member in moved)), 1)
    print("damage_def: moved %d pins (%s) onto %s, which now holds %d" % (
        len(moved), ", ".join("%s %s" % member for _, member in moved), net, count))


parser = argparse.ArgumentParser(description="Damages a DEF on purpose for the fault runs.")
parser.add_argument("layout")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--swap-scan", nargs=2, metavar=("PREFIX", "PREFIX"))
action.add_argument("--master", nargs=2, metavar=("OLD", "NEW"))
action.add_argument("--remove-first", metavar="REGEX")
action.add_argument("--flip", metavar="INSTANCE")
action.add_argument("--move", nargs=3, metavar=("REGEX", "DX", "DY"))
action.add_argument("--disconnect", nargs=2, metavar=("INSTANCE", "PIN"))
action.add_argument("--reconnect", nargs=3, metavar=("INSTANCE", "PIN", "NET"))
action.add_argument("--buffer-tie", metavar="TIE")
action.add_argument("--remove", metavar="REGEX")
action.add_argument("--set-master", nargs=2, metavar=("INSTANCE", "MASTER"))
action.add_argument("--fill-tie", nargs=2, metavar=("TIE", "COUNT"))
arguments = parser.parse_args()

with open(arguments.layout) as layout:
    text = layout.readlines()
if arguments.swap_scan:
    swap_scan(text, *arguments.swap_scan)
elif arguments.master:
    change_master(text, *arguments.master)
elif arguments.remove_first:
    remove_first(text, arguments.remove_first)
elif arguments.move:
    move(text, arguments.move[0], float(arguments.move[1]), float(arguments.move[2]))
elif arguments.disconnect:
    disconnect(text, *arguments.disconnect)
elif arguments.reconnect:
    reconnect(text, *arguments.reconnect)
elif arguments.buffer_tie:
    buffer_tie(text, arguments.buffer_tie)
elif arguments.remove:
    remove(text, arguments.remove)
elif arguments.set_master:
    set_master(text, *arguments.set_master)
elif arguments.fill_tie:
    fill_tie(text, arguments.fill_tie[0], int(arguments.fill_tie[1]))
else:
    flip(text, arguments.flip)
with open(arguments.layout, "w") as layout:
    layout.writelines(text)
