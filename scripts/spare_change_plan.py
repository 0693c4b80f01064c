#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys
from collections import defaultdict

from netlist_signals import NetlistError, Simulation, read_functions, read_netlist


class PlanError(Exception):
    pass


# LAYOUT
def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    """Cell places and the pins of every signal net from a DEF."""
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    places = {}
    original = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        original[plain(match.group(1))] = match.group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            places[plain(match.group(1))] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    start, end = text.index("\nNETS"), text.index("\nEND NETS")
    nets = {}
    uses = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)(.*?);", text[start:end], re.M | re.S):
        pins = [(plain(cell), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        nets[plain(match.group(1))] = pins
        original[plain(match.group(1))] = match.group(1)
        use = re.search(r"\+ USE (\w+)", match.group(3))
        uses[plain(match.group(1))] = use.group(1) if use else "SIGNAL"
    return places, nets, uses, original


# CHANGE DESCRIPTION
def read_change(path):
    signals, gates, stimulus = [], [], {}
    with open(path) as change:
        for number, line in enumerate(change, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "signal":
                name, expression = line[len("signal"):].split("=", 1)
                signals.append((name.strip(), expression.strip()))
            elif words[0] == "gate":
                if len(words) < 4:
                    raise PlanError(f"{path}:{number}: a gate needs a name, a cell and its pins")
                pins = dict(word.split("=", 1) for word in words[3:])
                gates.append((words[1], words[2], pins))
            elif words[0] == "word":
                match = re.fullmatch(r"word\s+(\S+)\[(\d+):(\d+)\]\s*=\s*(.+)", line)
                if not match:
                    raise PlanError(f"{path}:{number}: cannot read '{line}'")
                high, low = int(match.group(2)), int(match.group(3))
                stimulus[match.group(1)] = (low, high, [int(value, 0) for value in match.group(4).split()])
            else:
                raise PlanError(f"{path}:{number}: cannot read '{line}'")
    return signals, gates, stimulus


def evaluate(expression, simulation, known):
    registers = []

    def register(match):
        if match.group(1) not in simulation.values:
            raise PlanError(f"{match.group(1)} in '{expression}' is no register output or port of the netlist")
        registers.append(simulation.values[match.group(1)])
        return f" register{len(registers) - 1} "

    code = re.sub(r"\{([^}]+)\}", register, expression)
    words = {f"register{index}": value for index, value in enumerate(registers)}
    for word in re.findall(r"[A-Za-z_]\w*", code):
        if word in known:
            words[word] = known[word]
        elif word not in words:
            raise PlanError(f"'{word}' in '{expression}' is no signal defined above it")
    if re.search(r"[^\w\s()&|^~]", code):
        raise PlanError(f"cannot read the expression '{expression}'")
    return eval(code, {"__builtins__": {}}, words) & simulation.mask


# RANDOM STATES
# Each block of states draws its ones with its own probability, so that wide
# decodes are met often enough, and half of the states take each listed bus
# from its listed values.
def random_words(cells, flops, stimulus, width):
    generator = random.Random(1)
    biases = [0.5, 0.2, 0.1, 0.05, 0.8, 0.3]
    block = width // len(biases)
    words = {}
    for name, (master, pins) in cells.items():
        if master in flops and "Q" in pins and not re.search(r"_clone\d+$", name):
            word = 0
            for index, bias in enumerate(biases):
                for lane in range(index * block, (index + 1) * block):
                    if generator.random() < bias:
                        word |= 1 << lane
            words[pins["Q"]] = word
    for bus, (low, high, values) in stimulus.items():
        for bit in range(low, high + 1):
            if f"{bus}[{bit}]" not in words:
                raise PlanError(f"{bus}[{bit}] is no register of the netlist")
        for lane in range(0, width, 2):
            value = generator.choice(values)
            for bit in range(low, high + 1):
                if (value >> (bit - low)) & 1:
                    words[f"{bus}[{bit}]"] |= 1 << lane
                else:
                    words[f"{bus}[{bit}]"] &= ~(1 << lane)
    return words


# SIGNALS
def find_signals(signals, simulation, held_low, least):
    """Nets of the released netlist, or their complements, that carry each
    signal in every random state."""
    known = {}
    for name, expression in signals:
        known[name] = evaluate(expression, simulation, known)
        ones = bin(known[name]).count("1")
        if min(ones, simulation.width - ones) < least:
            raise PlanError(f"signal {name} took each value fewer than {least} times in {simulation.width} states")
    wanted = {}
    for name, value in known.items():
        wanted.setdefault(value, []).append((name, False))
        wanted.setdefault(value ^ simulation.mask, []).append((name, True))
    found = defaultdict(list)
    for net in sorted(simulation.driver):
        if net in held_low:
            continue
        try:
            value = simulation.value(net)
        except NetlistError:
            continue
        for name, inverted in wanted.get(value, []):
            found[name].append((net, inverted))
    for name in known:
        for net, value in simulation.values.items():
            if value == known[name] and net not in simulation.driver and (net, False) not in found[name]:
                found[name].append((net, False))
    return known, found


# PROOF
# Each net that the map takes is compared with its signal in every state of
# the registers and ports that either depends on, copies of a register
# holding its source's value.
PROOF_INPUTS = 24


def depends(name, signals):
    """The signals and the registers that a signal is built from."""
    expressions = dict(signals)
    names, registers, stack = set(), set(), [name]
    while stack:
        current = stack.pop()
        if current in names:
            continue
        names.add(current)
        registers.update(re.findall(r"\{([^}]+)\}", expressions[current]))
        stack.extend(word for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\{[^}]+\}", "", expressions[current]))
                     if word in expressions)
    return names, registers


def prove_net(simulation, net, name, signals, held):
    needed, registers = depends(name, signals)
    leaves = {simulation.copy_of.get(leaf, leaf) for leaf in simulation.support(net)} | registers
    leaves = sorted(leaf for leaf in leaves if not re.fullmatch(r"1'b[01]", leaf) and leaf not in held)
    if len(leaves) > PROOF_INPUTS:
        raise PlanError(f"net {net} and signal {name} depend on {len(leaves)} inputs, over the {PROOF_INPUTS} that the proof enumerates")
    width = 1 << len(leaves)
    words = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        word = 0
        for start in range(0, width, 2 * block):
            word |= pattern << start
        words[leaf] = word & ((1 << width) - 1)
    for leaf, value in held.items():
        words[leaf] = (1 << width) - 1 if value else 0
    for copy, source in simulation.copy_of.items():
        if source in words:
            words[copy] = words[source]
    state = type("State", (), {})()
    state.values, state.mask, state.width = words, (1 << width) - 1, width
    known = {}
    for signal, expression in signals:
        if signal in needed:
            known[signal] = evaluate(expression, state, known)
    if simulation.cone(net, words, width) != known[name]:
        raise PlanError(f"net {net} does not carry {name} in every state of its {len(leaves)} inputs")
    return len(leaves)


# PLACES
def driver_place(net, nets, places):
    for cell, pin in nets.get(net, []):
        if cell in places and pin in ("X", "Y", "Q", "Q_N"):
            return places[cell][1:]
    return None


def reach_of(net, nets, places, point):
    """Distance from a point to the nearest cell on a net."""
    pins = [places[cell][1:] for cell, _ in nets.get(net, []) if cell in places]
    return min(distance(point, pin) for pin in pins) if pins else 1e9


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def islands_of(places, prefix):
    islands = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(rf"{re.escape(prefix)}(\d+)_(\d+|tie\d+)$", name)
        if match:
            islands[match.group(1)].append((name, master, x, y))
    return islands


def sinks(net, nets):
    return [(cell, pin) for cell, pin in nets.get(net, []) if cell != "PIN" and pin not in ("X", "Y", "Q", "Q_N")]


def main():
    parser = argparse.ArgumentParser(description="Maps a metal-only change onto the spare cells of a routed layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--clock", required=True, help="clock port whose leaf nets may take the new flops")
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the released layout")
    parser.add_argument("--states", type=int, default=16384)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--chain-report", required=True)
    arguments = parser.parse_args()

    try:
        functions, flops = read_functions(arguments.liberty)
        cells, ports, assigns = read_netlist(arguments.netlist)
        places, nets, uses, original = read_layout(arguments.layout)
        signals, gates, stimulus = read_change(arguments.change)
    except (OSError, ValueError, NetlistError, PlanError) as error:
        print(f"spare_change_plan: FAIL, {error}")
        return 1
    # Scan mode is left free, so that a net chosen for a signal carries it in
    # both modes, as the signal's own expression says.
    held = {arguments.scan_enable: 0}

    width = arguments.states
    try:
        words = random_words(cells, flops, stimulus, width)
    except PlanError as error:
        print(f"spare_change_plan: FAIL, {error}")
        return 1
    try:
        simulation = Simulation(cells, ports, assigns, functions, flops, width, 1, held, words)
        tie_nets = {net for net, pins in nets.items() if any(places.get(cell, ("",))[0].startswith("sg13g2_tie") for cell, _ in pins)}
        known, found = find_signals(signals, simulation, tie_nets, 16)
    except (NetlistError, PlanError) as error:
        print(f"spare_change_plan: FAIL, {error}")
        return 1

    lines = [f"# Written by scripts/spare_change_plan.py from {arguments.layout} and {arguments.change}."]
    problems = []
    for name in known:
        plain_nets = [net for net, inverted in found[name] if not inverted and net in nets]
        lines.append(f"# signal {name}: {len(plain_nets)} nets, {len(found[name]) - len(plain_nets)} complements")
        used_by_gates = any(target == name for _, _, pins in gates for target in pins.values())
        if used_by_gates and not plain_nets:
            problems.append(f"no net of the layout carries {name}")
    if problems:
        print("\n".join(lines))
        for problem in problems:
            print(f"spare_change_plan: FAIL, {problem}")
        return 1

    # SPARES BY QUERY
    # A gate's home is the middle of the layout pins that it joins, or else of
    # the gates that it joins. Each gate takes a free cell of its kind from the
    # island nearest its home.
    islands = islands_of(places, arguments.prefix)
    names = [name for name, _, _ in gates]
    neighbours = {name: set() for name in names}
    homes = {}
    for name, kind, pins in gates:
        points = []
        for target in pins.values():
            target = target.lstrip("<>")
            if "/" in target:
                cell = target.split("/")[0]
                if cell not in places:
                    print(f"spare_change_plan: FAIL, {cell} is not in the layout")
                    return 1
                points.append(places[cell][1:])
            elif target in neighbours:
                neighbours[name].add(target)
                neighbours[target].add(name)
        if points:
            homes[name] = centre(points)
    for _ in range(len(names)):
        for name in names:
            if name not in homes:
                placed = [homes[other] for other in neighbours[name] if other in homes]
                if placed:
                    homes[name] = centre(placed)

    # Then each home moves to the middle of its layout pins, the nearest cell
    # of each signal's nearest net, and the homes of the gates it joins. A
    # gate that drives a released pin stays by that pin, since it lengthens
    # a released path.
    def nearest_cell(net, point):
        cells_on = [places[cell][1:] for cell, _ in nets.get(net, []) if cell in places]
        return min(cells_on, key=lambda other: distance(other, point))
    for _ in range(4):
        moved = {}
        for name, kind, pins in gates:
            if name not in homes or any(target.startswith(">") for target in pins.values()):
                continue
            points = []
            for target in pins.values():
                target = target.lstrip("<>")
                if "/" in target:
                    points.append(places[target.split("/")[0]][1:])
                elif target in known:
                    candidates = [net for net, inverted in found[target] if not inverted and net in nets]
                    best = min(candidates, key=lambda net: reach_of(net, nets, places, homes[name]))
                    points.append(nearest_cell(best, homes[name]))
            points += [homes[other] for other in neighbours[name] if other in homes]
            moved[name] = centre(points)
        homes.update(moved)
    taken = set()
    chosen = {}
    for name, kind, pins in gates:
        if name not in homes:
            print(f"spare_change_plan: FAIL, gate {name} joins no pin of the layout")
            return 1
        best = None
        for island, members in sorted(islands.items()):
            free = [member for member in members if member[1] == kind and member[0] not in taken]
            if free:
                reach = distance(centre([(x, y) for _, _, x, y in members]), homes[name])
                if best is None or reach < best[0]:
                    best = (reach, free[0])
        if best is None:
            print(f"spare_change_plan: FAIL, no free {kind} is left for gate {name}")
            return 1
        taken.add(best[1][0])
        chosen[name] = best[1]
        lines.append(f"# gate {name}: {best[1][0]} ({kind}), island {best[0]:.1f} um from the gate's home")

    # CONNECTIONS
    new_nets = []
    connections = []
    def net_on(cell, pin):
        on = [net for net, members in nets.items() if (cell, pin) in members]
        if len(on) != 1:
            raise PlanError(f"{cell}/{pin} is on {len(on)} nets")
        return on[0]
    try:
        for name, kind, pins in gates:
            instance, _, x, y = chosen[name]
            for pin, target in pins.items():
                if target.startswith(">"):
                    cell, cell_pin = target[1:].split("/")
                    net_on(cell, cell_pin)
                    net = f"{arguments.prefix}net_{name}"
                    new_nets.append(net)
                    connections.append((instance, pin, net))
                    connections.append((cell, cell_pin, net))
                elif target.startswith("<"):
                    connections.append((instance, pin, net_on(*target[1:].split("/"))))
                elif target in known:
                    candidates = [net for net, inverted in found[target]
                                  if not inverted and net in nets and len(sinks(net, nets)) < arguments.fanout]
                    if not candidates:
                        raise PlanError(f"every net that carries {target} has {arguments.fanout} loads")
                    net = min(candidates, key=lambda net: (reach_of(net, nets, places, (x, y)), net))
                    inputs = prove_net(simulation, net, target, signals, held)
                    lines.append(f"# {net} carries {target} in all {1 << inputs} states of its {inputs} inputs")
                    connections.append((instance, pin, net))
                    lines.append(f"# {name}/{pin}: {target} from {net}, nearest cell {reach_of(net, nets, places, (x, y)):.1f} um away")
                elif target in neighbours:
                    net = f"{arguments.prefix}net_{target}"
                    if net not in new_nets:
                        new_nets.append(net)
                    connections.append((instance, pin, net))
                else:
                    raise PlanError(f"gate {name} pin {pin} names '{target}', which is no signal, gate or pin")
            output = "Q" if kind in flops else next(iter(functions[kind]))
            if not any(value.startswith(">") for value in pins.values()):
                net = f"{arguments.prefix}net_{name}"
                if net not in new_nets:
                    new_nets.append(net)
                connections.append((instance, output, net))
    except PlanError as error:
        print(f"spare_change_plan: FAIL, {error}")
        return 1

    # SCAN CHAINS OF THE RELEASE
    chain_lengths = {}
    for line in open(arguments.chains):
        match = re.match(r"Scan chain (\d+): (\d+) flops on (\S+)", line)
        if match:
            chain_lengths[int(match.group(1))] = [int(match.group(2)), match.group(3)]
    chain_of = {}
    loads_of = defaultdict(list)
    output_of = {}
    for net, members in nets.items():
        for cell, pin in members:
            if pin in ("X", "Y", "Q"):
                output_of[cell] = net
            elif cell != "PIN":
                loads_of[net].append((cell, pin))

    # Chains run from flop to flop through buffers and inverters only.
    def next_flops(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in loads_of.get(current, []):
                master = places.get(cell, ("",))[0]
                if pin == "SCD" and not cell.startswith(arguments.prefix):
                    found.append(cell)
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master) and cell in output_of:
                    queue.append(output_of[cell])
        return found

    for index in chain_lengths:
        port = [net for net, members in nets.items() if ("PIN", f"scan_in[{index}]") in members]
        net = port[0] if port else None
        length = 0
        while net:
            following = next_flops(net)
            if len(following) != 1 or following[0] in chain_of:
                break
            chain_of[following[0]] = index
            length += 1
            net = output_of.get(following[0])
        if length != chain_lengths[index][0]:
            print(f"spare_change_plan: FAIL, chain {index} traces {length} flops, the report gives {chain_lengths[index][0]}")
            return 1

    # FLOPS: CLOCK, RESET, SCAN
    for name, kind, pins in gates:
        if kind not in flops:
            continue
        instance, _, x, y = chosen[name]
        island = instance[len(arguments.prefix):].split("_")[0]

        # A leaf of the core clock with room for one more sink.
        leaves = []
        for net, members in nets.items():
            if uses.get(net) != "CLOCK" or not net.startswith("clknet_leaf") or not net.endswith(f"_{arguments.clock}"):
                continue
            loads = sinks(net, nets)
            flop_places = [places[cell][1:] for cell, pin in loads if cell in places]
            if len(loads) < arguments.fanout and flop_places:
                leaves.append((min(distance((x, y), point) for point in flop_places), net, len(loads)))
        if not leaves:
            print(f"spare_change_plan: FAIL, no leaf of {arguments.clock} has room for {name}")
            return 1
        reach, leaf, count = min(leaves)
        connections.append((instance, "CLK", leaf))
        lines.append(f"# {name}/CLK: {leaf}, {count} sinks before, nearest sink {reach:.1f} um away")

        # The island's open tie-high holds the asynchronous reset off, as the
        # function registers' own ties do; the core reset acts through D.
        highs = [member for member in islands[island] if member[1] == "sg13g2_tiehi"
                 and not any((member[0], "L_HI") in members for members in nets.values())]
        if not highs:
            print(f"spare_change_plan: FAIL, island {island} has no open tie-high")
            return 1
        reset = f"{arguments.prefix}net_{name}_reset"
        new_nets.append(reset)
        connections.append((highs[0][0], "L_HI", reset))
        connections.append((instance, "RESET_B", reset))
        chosen[f"{name}_reset"] = highs[0]

        # Scan enable from the nearest branch of its tree with room.
        branches = []
        for net, members in nets.items():
            loads = sinks(net, nets)
            if not loads or len(loads) >= arguments.fanout:
                continue
            if any(pin != "SCE" for cell, pin in loads) or any(cell.startswith(arguments.prefix) for cell, pin in loads):
                continue
            branches.append((reach_of(net, nets, places, (x, y)), net, len(loads)))
        if not branches:
            print(f"spare_change_plan: FAIL, no scan enable branch has room for {name}")
            return 1
        reach, branch, count = min(branches)
        connections.append((instance, "SCE", branch))
        lines.append(f"# {name}/SCE: {branch}, {count} loads before, nearest cell {reach:.1f} um away")

        # The nearest link of a core-clock chain whose source net has room is
        # cut, and the new flop goes between its two flops.
        links = []
        for target, chain in chain_of.items():
            if chain_lengths[chain][1] != arguments.clock:
                continue
            links.append((distance(places[target][1:], (x, y)), target, chain))
        links.sort()
        scan_links = []
        for reach, target, chain in links[:50]:
            net = net_on(target, "SCD")
            if len(sinks(net, nets)) < arguments.fanout:
                scan_links.append((reach, net, target, chain))
        links = scan_links
        if not links:
            print(f"spare_change_plan: FAIL, no chain link has room for {name}")
            return 1
        reach, link, target, chain = min(links)
        scan_net = f"{arguments.prefix}net_{name}"
        connections.append((instance, "SCD", link))
        connections.append((target, "SCD", scan_net))
        chain_lengths[chain][0] += 1
        lines.append(f"# {name}/SCD: chain {chain}, from {link} ahead of {target}, {reach:.1f} um away")

    lines.append("")
    for net in new_nets:
        lines.append(f"net {net}")
    # Names as the layout writes them, with its escapes.
    for instance, pin, net in connections:
        lines.append(f"connect {original.get(instance, instance)} {pin} {original.get(net, net)}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.used, "w") as used:
        used.write(f"# Written by scripts/spare_change_plan.py from {arguments.change}.\n")
        for name, cell in chosen.items():
            used.write(f"{cell[0]}\n")
    with open(arguments.chain_report, "w") as report:
        for index in sorted(chain_lengths):
            report.write(f"Scan chain {index}: {chain_lengths[index][0]} flops on {chain_lengths[index][1]}\n")
    print("\n".join(line for line in lines if line.startswith("#")))
    print(f"spare_change_plan: {len(chosen)} spare cells, {len(new_nets)} new nets, {len(connections)} connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
