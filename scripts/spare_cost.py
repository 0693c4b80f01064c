#!/usr/bin/env python3
import argparse
import re
import sys


def cell_text(library, name):
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), library)
    if not match:
        sys.exit("spare_cost: no cell %s in the Liberty file" % name)
    depth = 0
    for index in range(match.end() - 1, len(library)):
        if library[index] == "{":
            depth += 1
        elif library[index] == "}":
            depth -= 1
            if depth == 0:
                return library[match.end():index]
    sys.exit("spare_cost: cell %s is not closed" % name)


def blocks(text, keyword):
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), text[match.end():index]))
                    break
    return found


def table(text, name):
    for _, body in blocks(text, name):
        slews = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        loads = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        rows = re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)
        values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
        return slews, loads, values
    return None


def lookup(grid, slew, load):
    slews, loads, values = grid

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i, j = bracket(slews, slew), bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * tl
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * tl
    return low + (high - low) * ts


class Cell:
    def __init__(self, library, name):
        text = cell_text(library, name)
        self.name = name
        self.inputs = {}
        self.arcs = []
        for pin, body in blocks(text, "pin"):
            direction = re.search(r'direction\s*:\s*"?(\w+)', body).group(1)
            if direction == "input":
                capacitance = re.search(r'\bcapacitance\s*:\s*([\d.eE+-]+)', body)
                if capacitance:
                    self.inputs[pin] = float(capacitance.group(1))
            elif direction == "output":
                for _, timing in blocks(body, "timing"):
                    grids = [table(timing, key) for key in ("cell_rise", "rise_transition", "cell_fall", "fall_transition")]
                    if all(grids):
                        self.arcs.append(grids)
        if not self.inputs or not self.arcs:
            sys.exit("spare_cost: %s has no input pin or no timing arc" % name)

    def worst(self, slew, load):
        delay = output_slew = 0.0
        for rise, rise_slew, fall, fall_slew in self.arcs:
            for grid, slew_grid in ((rise, rise_slew), (fall, fall_slew)):
                value = lookup(grid, slew, load)
                if value > delay:
                    delay, output_slew = value, lookup(slew_grid, slew, load)
        return delay, output_slew


def main():
    parser = argparse.ArgumentParser(description="slow-corner cost of a spare gate put into a path")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--driver", default="sg13g2_inv_1", help="the path's cell that drives the spare")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--wire", type=float, required=True, help="um of wire each way (reach plus the island's half-width)")
    parser.add_argument("--res", type=float, default=2.07, help="ohm/um")
    parser.add_argument("--cap", type=float, default=0.173, help="fF/um")
    parser.add_argument("--slew", type=float, default=0.1, help="ns at the driver's input")
    parser.add_argument("--load", type=float, default=3.0, help="fF of the path's next input")
    args = parser.parse_args()

    with open(args.liberty) as source:
        library = source.read()
    driver = Cell(library, args.driver)
    wire = args.cap * args.wire / 1000.0
    wire_delay = args.res * args.cap * 1e-3 * args.wire ** 2 / 2 / 1000.0
    load = args.load / 1000.0
    base, _ = driver.worst(args.slew, load)
    print("spare_cost: %s driving, %.0f um each way, slow corner" % (args.driver, args.wire))
    print("%-20s %8s %8s %8s %8s" % ("spare", "driver", "spare", "wire", "cost_ns"))
    worst = 0.0
    for name in dict.fromkeys(args.cells):
        spare = Cell(library, name)
        pin_cap = max(spare.inputs.values())
        driven, slew_in = driver.worst(args.slew, wire + pin_cap)
        delay, _ = spare.worst(slew_in, wire + load)
        cost = driven - base + delay + 2 * wire_delay
        worst = max(worst, cost)
        print("%-20s %8.3f %8.3f %8.3f %8.3f" % (name, driven - base, delay, 2 * wire_delay, cost))
    print("spare_cost: worst %.3f ns" % worst)


if __name__ == "__main__":
    main()
