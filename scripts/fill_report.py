#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The side that each corner signs off
CHECKS = [("func", "slow", "max", "setup"), ("func", "fast", "min", "hold"),
          ("shift", "slow", "max", "setup"), ("shift", "fast", "min", "hold")]
SHOWN = 10


def fail(message):
    print(f"fill_report: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_section(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no timing section {path}")
    worst = {}
    ends = {"max": [], "min": []}
    unannotated = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "worst":
            worst[words[1]] = float(words[2])
        elif words[0] == "end":
            ends[words[1]].append((float(words[2]), words[3], words[4]))
        elif line.startswith("unannotated drivers"):
            unannotated = int(words[2])
    if set(worst) != {"max", "min"} or not ends["max"] or not ends["min"] or unannotated is None:
        fail(f"{path} lacks a worst slack, its endpoints or its annotation count")
    return worst, ends, unannotated


def path_nets(path):
    """Nets of the failing paths in a timer report, in order, each once."""
    nets = []
    if not os.path.isfile(path):
        return nets
    for block in open(path).read().split("Startpoint:")[1:]:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if not slack or float(slack.group(1)) >= 0:
            continue
        for net in re.findall(r"^\s+(\S+) \(net\)\s*$", block, re.M):
            if net not in nets:
                nets.append(net)
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="the timing sections, named MODE_CORNER_without.rpt and MODE_CORNER_with.rpt")
parser.add_argument("--nets", required=True, help="capacitance of each net with and without fill")
parser.add_argument("--seen", required=True, help="the extraction's fill report")
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# FILL SEEN
seen = open(arguments.seen).read() if os.path.isfile(arguments.seen) else ""
boxes = re.findall(r"^fill boxes (\S+) listed (\d+) inserted (\d+)$", seen, re.M)
gained = re.search(r"^nets (\d+) gained (\d+)", seen, re.M)
if not boxes or any(listed != inserted or listed == "0" for _, listed, inserted in boxes):
    fail(f"{arguments.seen} does not show every fill box inserted")
if not gained or int(gained.group(2)) == 0:
    fail(f"{arguments.seen} shows no net that gained capacitance")

added = {}
if not os.path.isfile(arguments.nets):
    fail(f"no net table {arguments.nets}")
for line in open(arguments.nets):
    words = line.rstrip("\n").split("\t")
    if len(words) >= 4 and words[0] != "net":
        added[words[0].replace("\\", "")] = (float(words[1]), float(words[2]), float(words[3]))
if not added:
    fail(f"no nets in {arguments.nets}")

# SLACK
lines = [f"{arguments.design}: slack with and without the fill's capacitance (ns)", ""]
lines.append(f"{'mode':6} {'check':6} {'corner':6} {'without':>8} {'with':>8} {'change':>8}")
failing = []
details = []
for mode, corner, side, check in CHECKS:
    without = read_section(os.path.join(arguments.folder, f"{mode}_{corner}_without.rpt"))
    filled = read_section(os.path.join(arguments.folder, f"{mode}_{corner}_with.rpt"))
    before = without[0][side]
    after = filled[0][side]
    lines.append(f"{mode:6} {check:6} {corner:6} {before:8.4f} {after:8.4f} {after - before:+8.4f}")
    if after < 0:
        failing.append((mode, corner, check))

    slack_before = {end: slack for slack, end, _ in without[1][side]}
    details.append("")
    details.append(f"{mode} {check} at the {corner} corner, worst {SHOWN} endpoints with fill "
                   f"(unannotated drivers {without[2]} without, {filled[2]} with)")
    details.append(f"  {'without':>8} {'with':>8}  endpoint (startpoint)")
    for slack, end, start in filled[1][side][:SHOWN]:
        old = f"{slack_before[end]:8.4f}" if end in slack_before else f"{'-':>8}"
        details.append(f"  {old} {slack:8.4f}  {end} ({start})")

lines.extend(details)

# FAILING PATHS
# The nets of each failing check's worst paths, with the capacitance that
# the fill adds to them.
for mode, corner, check in failing:
    nets = path_nets(os.path.join(arguments.folder, f"{mode}_{corner}_with_{check}_paths.rpt"))
    lines.append("")
    lines.append(f"nets on the failing {mode} {check} paths at the {corner} corner")
    lines.append(f"  {'without fF':>10} {'with fF':>10} {'added fF':>9}  net")
    for net in nets:
        if net.replace("\\", "") in added:
            before, after, delta = added[net.replace("\\", "")]
            lines.append(f"  {before:10.3f} {after:10.3f} {delta:9.3f}  {net}")
        else:
            lines.append(f"  {'-':>10} {'-':>10} {'-':>9}  {net}")

lines.append("")
lines.append("fill " + ", ".join(f"{name} {inserted}" for name, _, inserted in boxes) + " boxes as grounded metal")
lines.append(f"result {'FAIL' if failing else 'PASS'}")
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:7]))
if failing:
    fail("negative slack with fill: " + ", ".join(f"{mode} {check} ({corner})" for mode, corner, check in failing))
print(f"fill_report: PASS, {arguments.out}")
