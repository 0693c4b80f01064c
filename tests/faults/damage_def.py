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


parser = argparse.ArgumentParser(description="Damages a DEF on purpose for the fault runs.")
parser.add_argument("layout")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--swap-scan", nargs=2, metavar=("PREFIX", "PREFIX"))
action.add_argument("--master", nargs=2, metavar=("OLD", "NEW"))
action.add_argument("--remove-first", metavar="REGEX")
action.add_argument("--flip", metavar="INSTANCE")
arguments = parser.parse_args()

with open(arguments.layout) as layout:
    text = layout.readlines()
if arguments.swap_scan:
    swap_scan(text, *arguments.swap_scan)
elif arguments.master:
    change_master(text, *arguments.master)
elif arguments.remove_first:
    remove_first(text, arguments.remove_first)
else:
    flip(text, arguments.flip)
with open(arguments.layout, "w") as layout:
    layout.writelines(text)
