#!/usr/bin/env python3
"""Counts the placed cells of one or more DEFs by kind and by unit."""
import argparse
import collections
import re
import sys

KINDS = [
    "registers",
    "register copies",
    "logic from synthesis",
    "port buffers",
    "timing repair",
    "hold repair",
    "clock tree",
    "ties of the function",
    "spare cells and their ties",
    "antenna diodes",
    "SRAMs",
]


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cell_census: cannot read {path}: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"cell_census: no COMPONENTS section in {path}")
    found = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
    if len(found) != int(match.group(1)):
        sys.exit(f"cell_census: {path} lists {match.group(1)} components but {len(found)} were read")
    return found


def kind(name, master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells and their ties"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "ties of the function"
    if re.match(r"(clkbuf|clkload|clock_|cts)", name) or name.endswith("_clock_buffer"):
        return "clock tree"
    if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
        return "register copies" if "_clone" in name else "registers"
    if name.startswith("hold"):
        return "hold repair"
    if re.match(r"(input|output|scan_(in|out)|port)\d*", name):
        return "port buffers"
    if re.match(r"(rebuffer|remap|fanout|split|max_|load|wire|gate|sizeup|clone)", name):
        return "timing repair"
    return "logic from synthesis"


REPAIRS = [
    ("repeaters and rebuffered nets", r"(rebuffer|wire|max_|load)"),
    ("fanout splits", r"(fanout|split)"),
    ("logic rebuilt by repair", r"remap"),
    ("other repair cells", r""),
]


def repair(name, master):
    for label, pattern in REPAIRS:
        if re.match(pattern, name):
            if label == "logic rebuilt by repair" or re.match(r"sg13g2_(buf|inv)_", master):
                return label
            if pattern:
                return "logic rebuilt by repair"
    return "other repair cells"


def unit(name, prefix=""):
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    match = re.match(r"(u_[A-Za-z0-9_]+)(\.|\[)", name)
    return match.group(1) if match else "top level and flow"


def netlist_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cell_census: cannot read {path}: {error}")
    masters = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        masters[name.lstrip("\\")] = master
    if not masters:
        sys.exit(f"cell_census: no cells read from {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LABEL=DEF")
    parser.add_argument("--units", action="store_true", help="also count the cells from synthesis by unit")
    parser.add_argument("--unit-prefix", default="", help="instance path that begins every unit's name")
    parser.add_argument("--repair", nargs="*", metavar="LABEL=NETLIST",
                        help="also break the timing repair down, and count the gates that repair resized "
                             "against each label's synthesis netlist")
    args = parser.parse_args()
    synth = {}
    for entry in args.repair or []:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"cell_census: give LABEL=NETLIST, not {entry}")
        synth[label] = netlist_masters(path)

    tables = []
    for entry in args.defs:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"cell_census: give LABEL=DEF, not {entry}")
        counts = collections.Counter()
        units = collections.Counter()
        repairs = collections.Counter()
        for name, master in components(path):
            found = kind(name, master)
            if found is None:
                continue
            counts[found] += 1
            if found in ("registers", "register copies", "logic from synthesis"):
                units[unit(name, args.unit_prefix)] += 1
            if found == "timing repair":
                repairs[repair(name, master)] += 1
            if found == "logic from synthesis" and label in synth:
                plain = name.replace("\\", "")
                if plain not in synth[label] and plain.endswith("_inverter"):
                    repairs["inverters of register copies"] += 1
                elif plain not in synth[label]:
                    repairs["synthesis gates not in the netlist"] += 1
                elif synth[label][plain] != master:
                    repairs["gates resized by repair"] += 1
        if not counts:
            sys.exit(f"cell_census: no placed cells in {path}")
        tables.append((label, counts, units, repairs))

    width = max(len(kind) for kind in KINDS + ["placed cells, spares apart"])
    print(f"{'kind':<{width}}" + "".join(f"{label:>12}" for label, *_ in tables))
    for name in KINDS:
        print(f"{name:<{width}}" + "".join(f"{counts[name]:>12,}" for _, counts, *_ in tables))
    print(f"{'placed cells':<{width}}" + "".join(f"{sum(counts.values()):>12,}" for _, counts, *_ in tables))
    function = lambda counts: sum(counts.values()) - counts["spare cells and their ties"] - counts["SRAMs"]
    print(f"{'of them the function':<{width}}" + "".join(f"{function(counts):>12,}" for _, counts, *_ in tables))

    if args.repair is not None:
        rows = [label for label, _ in REPAIRS] + ["gates resized by repair", "inverters of register copies",
                                                   "synthesis gates not in the netlist"]
        print()
        print(f"{'timing repair by what it does':<{width}}" + "".join(f"{label:>12}" for label, *_ in tables))
        for name in rows:
            print(f"{name:<{width}}" + "".join(f"{repairs[name]:>12,}" for *_, repairs in tables))

    if args.units:
        names = sorted(set().union(*(units for _, _, units, _ in tables)))
        print()
        print(f"{'unit (registers and synthesis logic)':<{width}}" + "".join(f"{label:>12}" for label, *_ in tables))
        for name in names:
            print(f"{name:<{width}}" + "".join(f"{units[name]:>12,}" for _, _, units, _ in tables))


if __name__ == "__main__":
    main()
