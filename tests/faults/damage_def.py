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


# Takes the pin off the line of its net and returns the net's name.
def take_pin(lines, instance, pin):
    token = re.compile(r" \( %s %s \)(?= |$)" % (re.escape(instance), re.escape(pin)))
    start, stop = nets_section(lines)
    net = None
    for index in range(start, stop):
        if lines[index].lstrip().startswith("- "):
            net = lines[index].split()[1]
        if token.search(lines[index].rstrip("\n")):
            lines[index] = token.sub("", lines[index].rstrip("\n"), count=1) + "\n"
            return net
    sys.exit("damage_def: %s %s is on no net" % (instance, pin))


# DISCONNECTED PIN
def disconnect(lines, instance, pin):
    net = take_pin(lines, instance, pin)
    print("damage_def: %s %s taken off %s" % (instance, pin, net))


# RECONNECTED PIN
def reconnect(lines, instance, pin, target):
    index = net_line(lines, target)
    net = take_pin(lines, instance, pin)
    lines[index] = re.sub(r"(\s*- %s)" % re.escape(target), lambda match: "%s ( %s %s )" % (match.group(1), instance, pin), lines[index], count=1)
    print("damage_def: %s %s moved from %s to %s" % (instance, pin, net, target))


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
else:
    flip(text, arguments.flip)
with open(arguments.layout, "w") as layout:
    layout.writelines(text)
