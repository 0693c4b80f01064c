import argparse
import json
import sys

# Both copies of the miter must power up in one state, any state. Every
# register R of plain $dff cells is rebuilt as a zero-start register S with
# R = S ^ c and S' = D ^ c, where c is a free constant. R then starts at c and
# follows D as before. A gold bit and the gate bit of the same name share c, so
# the pair starts equal, and the prover can still merge S of the two copies.


def parameter(value):
    return format(value, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="miter")
    arguments = parser.parse_args()

    with open(arguments.source) as stream:
        design = json.load(stream)
    module = design["modules"][arguments.top]
    cells = module["cells"]
    netnames = module["netnames"]

    others = sorted({cell["type"] for cell in cells.values()
                     if cell["type"] in {"$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
                                         "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff", "$dlatch"}})
    if others:
        sys.exit("share_power_up: unmap these registers first: " + " ".join(others))

    for net in netnames.values():
        start = net.get("attributes", {}).get("init")
        if start is not None and any(value in "01" for value in str(start)):
            sys.exit("share_power_up: a start value is set on " + net["bits"].__repr__())

    # PAIRS BY NAME
    partner = {}
    for name, net in netnames.items():
        if name.startswith("gold."):
            other = netnames.get("gate." + name[len("gold."):])
            if other is not None and len(other["bits"]) == len(net["bits"]):
                for gold, gate in zip(net["bits"], other["bits"]):
                    if isinstance(gold, int) and isinstance(gate, int) and gold != gate:
                        partner.setdefault(gate, gold)

    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    registers = [(name, cell) for name, cell in cells.items() if cell["type"] == "$dff"]
    register_bits = {bit for _, cell in registers for bit in cell["connections"]["Q"] if isinstance(bit, int)}
    constant_of = {}
    constants = []
    shared = 0
    for name, cell in registers:
        for bit in cell["connections"]["Q"]:
            if bit not in register_bits or bit in constant_of:
                continue
            gold = partner.get(bit)
            if gold is not None and gold in register_bits:
                if gold not in constant_of:
                    constant_of[gold] = new_bits(1)[0]
                    constants.append(constant_of[gold])
                constant_of[bit] = constant_of[gold]
                shared += 1
            else:
                constant_of[bit] = new_bits(1)[0]
                constants.append(constant_of[bit])

    # REBUILT REGISTERS
    for name, cell in registers:
        width = len(cell["connections"]["Q"])
        visible = cell["connections"]["Q"]
        mask = [constant_of[bit] for bit in visible]
        stored = new_bits(width)
        data = new_bits(width)
        xor = {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(width),
               "B_WIDTH": parameter(width), "Y_WIDTH": parameter(width)}
        directions = {"A": "input", "B": "input", "Y": "output"}
        cells[name + "$data"] = {"hide_name": 1, "type": "$xor", "parameters": xor, "attributes": {},
                                 "port_directions": directions,
                                 "connections": {"A": cell["connections"]["D"], "B": mask, "Y": data}}
        cells[name + "$visible"] = {"hide_name": 1, "type": "$xor", "parameters": dict(xor), "attributes": {},
                                    "port_directions": dict(directions),
                                    "connections": {"A": stored, "B": mask, "Y": visible}}
        cell["connections"]["D"] = data
        cell["connections"]["Q"] = stored
        netnames[name + "$stored_bits"] = {"hide_name": 1, "bits": stored, "attributes": {"init": "0" * width}}
        netnames[name + "$data_bits"] = {"hide_name": 1, "bits": data, "attributes": {}}

    cells["$share_power_up$anyconst"] = {
        "hide_name": 1, "type": "$anyconst", "attributes": {},
        "parameters": {"WIDTH": parameter(len(constants))},
        "port_directions": {"Y": "output"}, "connections": {"Y": constants}}
    netnames["$share_power_up$constants"] = {"hide_name": 1, "bits": constants, "attributes": {}}

    with open(arguments.target, "w") as stream:
        json.dump(design, stream)
    print("share_power_up: %d register bits, %d of the gate copy's start like their gold partner"
          % (len(register_bits), shared))


if __name__ == "__main__":
    main()
