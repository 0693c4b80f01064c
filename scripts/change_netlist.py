#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_change_plan as plan  # noqa: E402
from netlist_signals import NetlistError, Simulation, read_functions, read_netlist  # noqa: E402


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?|1'b[01]", name):
        return name
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Writes the released synthesis netlist with a metal-only change's gates.")
    parser.add_argument("--netlist", required=True, help="the release's synthesis netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--map", required=True, help="the change's spare map, for the spare names")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        functions, flops = read_functions(arguments.liberty)
        cells, ports, assigns = read_netlist(arguments.netlist)
        signals, gates, stimulus = plan.read_change(arguments.change)
        spares = dict(re.findall(r"^# gate (\S+): (\S+) ", open(arguments.map).read(), re.M))
        if set(spares) != {name for name, _, _ in gates}:
            raise plan.PlanError(f"{arguments.map} maps gates {sorted(spares)}, the change has {sorted(name for name, _, _ in gates)}")
        words = plan.random_words(cells, flops, stimulus, 16384)
        simulation = Simulation(cells, ports, assigns, functions, flops, 16384, 1, {arguments.scan_enable: 0, "scan_mode": 0}, words)
        known, found = plan.find_signals(signals, simulation, set(), 16)
    except (OSError, NetlistError, plan.PlanError) as error:
        print(f"change_netlist: FAIL, {error}")
        return 1

    # GATES
    # Each gate is the spare cell of the map under its own name, and the new
    # register's clock and reset are those of the registers that it reads.
    net_of = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            net_of[(name, pin)] = net
    moved = {}
    lines = []
    wires = []
    for name, kind, pins in gates:
        connections = {}
        for pin, target in pins.items():
            if target.startswith(">"):
                cell, cell_pin = target[1:].split("/")
                if (cell, cell_pin) not in net_of:
                    print(f"change_netlist: FAIL, {target[1:]} is not in {arguments.netlist}")
                    return 1
                moved[(cell, cell_pin)] = f"spare_net_{name}"
                connections[pin] = f"spare_net_{name}"
            elif target.startswith("<"):
                cell, cell_pin = target[1:].split("/")
                if (cell, cell_pin) not in net_of:
                    print(f"change_netlist: FAIL, {target[1:]} is not in {arguments.netlist}")
                    return 1
                connections[pin] = net_of[(cell, cell_pin)]
            elif target in known:
                nets = sorted(net for net, inverted in found[target] if not inverted)
                if not nets:
                    print(f"change_netlist: FAIL, no net of {arguments.netlist} carries {target}")
                    return 1
                connections[pin] = nets[0]
            else:
                connections[pin] = f"spare_net_{target}"
        if kind in flops:
            master = kind.replace("sg13g2_sdf", "sg13g2_df")
            connections["CLK"] = arguments.clock
            connections["RESET_B"] = "1'b1"
            output = "Q"
        else:
            master = kind
            output = next(iter(functions[kind]))
        if not any(value.startswith(">") for value in pins.values()):
            connections[output] = f"spare_net_{name}"
        wires.append(f"spare_net_{name}")
        body = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in connections.items())
        lines.append(f"  {master} {escaped(spares[name])} (\n{body}\n  );")

    # NETLIST
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    for (cell, pin), net in moved.items():
        start = text.find(f"{escaped(cell)} (")
        if start < 0:
            print(f"change_netlist: FAIL, cannot find {cell} in the text of {arguments.netlist}")
            return 1
        end = text.index(");", start)
        block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            print(f"change_netlist: FAIL, {cell} has {count} pins {pin}")
            return 1
        text = text[:start] + block + text[end:]
    # The new wires are declared ahead of every use, at the end of the port
    # list, and the gates go last.
    header = text.index(");", text.index("module ")) + 2
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    text = text[:header] + "\n" + declarations + text[header:]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"change_netlist: {len(lines)} gates added to {arguments.netlist}, {len(moved)} pins moved, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
