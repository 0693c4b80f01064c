#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


class NetlistError(Exception):
    pass


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        statement.append(token)
        if token == ";" and not match.group(0).startswith("\\"):
            yield statement
            statement = []
    if statement:
        yield statement


# Gates of the one module in path, as {instance: (master, ((pin, net), ..))}
def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from error
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = 0
    ends = 0
    gates = {}
    for statement in statements(text):
        if statement[0] == "endmodule":
            ends += 1
            statement = statement[1:]
            if not statement:
                continue
        if statement[-1] != ";":
            raise NetlistError(f"{path}: ends inside the statement '{' '.join(statement[:8])}'")
        head = statement[0]
        if head == "module":
            modules += 1
            continue
        if head in KEYWORDS:
            continue
        if len(statement) < 4 or statement[2] != "(":
            raise NetlistError(f"{path}: cannot read the statement '{' '.join(statement[:8])}'")
        master, name = statement[0], statement[1]
        if name in gates:
            raise NetlistError(f"{path}: instance {name} appears twice")
        gates[name] = (master, tuple(sorted(pins(statement[2:], path, name))))
    if modules != 1 or ends != 1:
        raise NetlistError(f"{path}: {modules} modules and {ends} ends, a flat netlist has exactly one of each")
    if not gates:
        raise NetlistError(f"{path}: no instances")
    return gates


def pins(tokens, path, name):
    connections = []
    depth = 0
    pin = None
    net = []
    for token in tokens:
        if token == "(":
            depth += 1
            if depth == 2:
                net = []
            continue
        if token == ")":
            depth -= 1
            if depth == 1 and pin is not None:
                connections.append((pin, " ".join(net)))
                pin = None
            continue
        if depth == 1 and token == ".":
            pin = ""
        elif depth == 1 and pin == "":
            pin = token
        elif depth >= 2:
            net.append(token)
    if depth != 0:
        raise NetlistError(f"{path}: unbalanced pins of {name}")
    return connections


def unit_of(name, separator):
    head, found, _ = name.partition(separator)
    return head if found and head.startswith("u_") else "top"


def compare(base, changed, separator):
    counts = {}
    for name in base.keys() | changed.keys():
        unit = unit_of(name, separator)
        row = counts.setdefault(unit, Counter())
        if name in base:
            row["base"] += 1
        if name in changed:
            row["changed"] += 1
        if name not in changed:
            row["only_base"] += 1
        elif name not in base:
            row["only_changed"] += 1
        elif base[name][0] != changed[name][0]:
            row["master"] += 1
        elif base[name][1] != changed[name][1]:
            row["nets"] += 1
    for row in counts.values():
        row["differ"] = row["only_base"] + row["only_changed"] + row["master"] + row["nets"]
    return counts


def write_table(counts, out):
    columns = ["base", "changed", "differ", "master", "nets", "only_base", "only_changed"]
    units = sorted(unit for unit in counts if unit != "top")
    if "top" in counts:
        units.append("top")
    total = Counter()
    for row in counts.values():
        total.update(row)
    width = max(len(unit) for unit in units + ["total"])
    out.write(f"{'unit':<{width}}" + "".join(f" {column:>12}" for column in columns) + "\n")
    for unit, row in [(unit, counts[unit]) for unit in units] + [("total", total)]:
        out.write(f"{unit:<{width}}" + "".join(f" {row[column]:>12}" for column in columns) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Counts, unit by unit, the gates of a changed flat netlist that differ from a base netlist.")
    parser.add_argument("base", help="flat netlist before the change")
    parser.add_argument("changed", help="flat netlist after the change")
    parser.add_argument("--separator", default=".", help="separator of the unit's path in gate names")
    args = parser.parse_args()

    try:
        base = read_netlist(args.base)
        changed = read_netlist(args.changed)
    except NetlistError as error:
        sys.exit(f"unit_diff: FAIL, {error}")

    write_table(compare(base, changed, args.separator), sys.stdout)


if __name__ == "__main__":
    main()
