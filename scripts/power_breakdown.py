#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

MACRO = re.compile(r"^RM_")
FLOP = re.compile(r"^sg13g2_(sdf|df|dlh|dll)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
FILLER = re.compile(r"^sg13g2_(fill|decap|antenna)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf)_")
TREE_NAME = re.compile(r"^(clkbuf|clock_buffer_|clock_delay_)")
ORIGINS = [
    ("hold", re.compile(r"^hold\d")),
    ("repair", re.compile(r"^(rebuffer|fanout|split|max_|load_|remap)")),
    ("port", re.compile(r"^(input|output)\d|_buffer$")),
    ("scan enable", re.compile(r"^scan")),
    ("clone", re.compile(r"_inverter$")),
]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')

GROUPS = [
    ("sram", "SRAMs"),
    ("flop", "scan flops"),
    ("tree", "clock tree buffers"),
    ("combinational", "combinational cells"),
    ("buffer", "buffers and inverters off the tree"),
    ("gate", "clock gates"),
    ("filler", "fill cells and diodes"),
]


def group_of(instance, cell):
    if MACRO.match(cell):
        return "sram"
    if FILLER.match(cell):
        return "filler"
    if CLOCK_GATE.match(cell):
        return "gate"
    if FLOP.match(cell):
        return "flop"
    if BUFFER.match(cell):
        return "tree" if TREE_NAME.match(instance) else "buffer"
    return "combinational"


def origin_of(instance):
    for name, pattern in ORIGINS:
        if pattern.search(instance):
            return name
    return "synthesis"


def read_table(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        sys.exit(f"power_breakdown: no instance table at {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        total = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                power = float(fields[total])
            except ValueError:
                sys.exit(f"power_breakdown: {path}:{number}: power '{fields[total]}' is not a number")
            rows.append((fields[0], fields[1], power))
    if not rows:
        sys.exit(f"power_breakdown: {path} holds no instance")
    return rows


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        return None
    activity = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def summarize(folder):
    rows = read_table(folder)
    activity = read_activity(folder)
    groups = collections.defaultdict(lambda: [0, 0.0])
    macros = []
    gates = []
    flops = {"plain": 0, "enable": 0, "gated": 0}
    origins = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell, power in rows:
        group = group_of(instance, cell)
        groups[group][0] += 1
        groups[group][1] += power * 1e3
        if group == "sram":
            macros.append((instance, power * 1e3))
        elif group == "buffer":
            origins[origin_of(instance)][0] += 1
            origins[origin_of(instance)][1] += power * 1e3
        elif group == "gate":
            gates.append(instance)
        elif group == "flop":
            flops["enable" if "DFFE" in instance else "plain"] += 1
            if activity is not None:
                clock = activity.get(instance + ".CLK")
                if clock is None:
                    sys.exit(f"power_breakdown: no activity for {instance}.CLK")
                if clock[0] < 0.9 * activity["clk"][0]:
                    flops["gated"] += 1
    enables = []
    if activity is not None:
        for gate in gates:
            enable = activity.get(gate + ".GATE")
            if enable is None:
                sys.exit(f"power_breakdown: no activity for {gate}.GATE")
            enables.append((gate, enable[1]))
    total = sum(power for _, _, power in rows) * 1e3
    return {"groups": groups, "macros": sorted(macros), "flops": flops,
            "enables": sorted(enables), "origins": origins, "total": total, "activity": activity is not None}


def main():
    parser = argparse.ArgumentParser(
        description="Breaks the power of a sign-off run into groups of cells, read from the run's "
                    "instance table (power/instances.tsv) and, where present, its workload activity.")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, one column each")
    parser.add_argument("--names", nargs="*", help="column titles, one a run")
    arguments = parser.parse_args()
    names = arguments.names or [os.path.basename(os.path.normpath(run)) for run in arguments.runs]
    if len(names) != len(arguments.runs):
        sys.exit("power_breakdown: one name is needed for each run")
    results = [summarize(run) for run in arguments.runs]

    width = max(len(title) for _, title in GROUPS) + 2
    print("group".ljust(width) + "".join(f"{name:>22}" for name in names))
    for key, title in GROUPS:
        cells = "".join(f"{result['groups'][key][0]:>9} {result['groups'][key][1]:>9.2f} mW" for result in results)
        print(title.ljust(width) + cells)
    print("total".ljust(width) + "".join(f"{result['total']:>19.2f} mW" for result in results))

    for name, result in zip(names, results):
        print(f"\n{name}: SRAMs")
        for instance, power in result["macros"]:
            print(f"  {instance:<40} {power:7.2f} mW")
        print(f"{name}: buffers and inverters off the tree, by origin")
        for origin, (count, power) in sorted(result["origins"].items(), key=lambda item: -item[1][1]):
            print(f"  {origin:<40} {count:7} {power:7.2f} mW")
        flops = result["flops"]
        gated = f", {flops['gated']} behind a clock gate in the workload" if result["activity"] else ""
        print(f"{name}: flops {flops['plain']} without enable, {flops['enable']} with{gated}")
        if result["activity"]:
            print(f"{name}: clock gates, share of cycles enabled")
            for gate, duty in result["enables"]:
                print(f"  {gate:<60} {duty:6.3f}")


if __name__ == "__main__":
    main()
