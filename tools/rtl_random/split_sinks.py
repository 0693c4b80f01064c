#!/usr/bin/env python3
"""Scratch layouts for the RTL comparison: lists the sink pins of a cloned
register and its first copy so that each destination register takes the
register's value from one of them only. A sink that reaches only the registers
named by --copy goes to the copy, one that reaches only --source's goes to the
source, and the rest stay. Buffers and inverters between are passed, with
their parity. Prints 'instance pin net' a line, in the router's names, for
reconnect.tcl; NEWINV:net asks for a new inverter on net."""
import argparse
import collections
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pins = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in pattern.finditer(text):
        cells[match.group(2)] = (match.group(1), {p.group(1): p.group(2).strip() for p in pins.finditer(match.group(3))})
    if not cells:
        sys.exit("split_sinks: no cells read from %s" % path)
    return cells


def router_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("register", nargs="+", help="source flop instances, as in the netlist")
    parser.add_argument("--copy", required=True, help="destination register (prefix) to feed from the copy")
    parser.add_argument("--source", required=True, help="destination register (prefix) to feed from the source")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)
    readers = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                readers[net].append((name, pin))

    def output(name):
        if name not in cells:
            return None
        return next((net for pin, net in cells[name][1].items() if pin in OUTPUTS), None)

    def destinations(name, seen):
        master, pins = cells[name]
        if master.startswith("sg13g2_sdf"):
            return {re.sub(r"\[\d+\]\$.*$", "", name)}
        found = set()
        for pin, net in pins.items():
            if pin in OUTPUTS and net not in seen:
                seen.add(net)
                for reader, _ in readers[net]:
                    found |= destinations(reader, seen)
        return found

    def leaves(net, parity, found):
        for name, pin in readers[net]:
            master = cells[name][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                leaves(output(name), parity ^ master.startswith("sg13g2_inv"), found)
            else:
                found.append((name, pin, parity))

    copy_target = "\\" + args.copy.lstrip("\\")
    source_target = "\\" + args.source.lstrip("\\")
    for register in args.register:
        if register not in cells or register + "_clone0" not in cells:
            sys.exit("split_sinks: %s or its first copy is not in the netlist" % register)
        drivers = {
            "source": (cells[register][1]["Q"], output(register + "_inverter")),
            "copy": (cells[register + "_clone0"][1]["Q"], output(register + "_clone0_inverter")),
        }
        for side in ("source", "copy"):
            found = []
            leaves(drivers[side][0], 0, found)
            for name, pin, parity in found:
                reached = destinations(name, set())
                if reached == {copy_target}:
                    want = "copy"
                elif reached == {source_target}:
                    want = "source"
                else:
                    continue
                net = drivers[want][parity] or "NEWINV:" + router_name(drivers[want][0])
                print(router_name(name), pin, net if net.startswith("NEWINV:") else router_name(net))


if __name__ == "__main__":
    main()
