import argparse
import re
import sys


def read_table(path):
    figures = {}
    counts = {}
    result = None
    with open(path) as table:
        for line in table:
            if line.startswith("result:"):
                result = line.split(":", 1)[1].strip()
                continue
            row = re.match(r"(\S.*?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s*$", line)
            if row:
                figures[row.group(1)] = (float(row.group(2)), float(row.group(3)))
                continue
            row = re.match(r"(\S.*?)\s+(\d+)\s*$", line)
            if row:
                counts[row.group(1)] = int(row.group(2))
    return figures, counts, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    args = parser.parse_args()

    try:
        figures, counts, result = read_table(args.table)
    except OSError as error:
        print(f"eco-test: FAIL, no table ({error})")
        return 1

    # MISSING ROWS
    slacks = [f"{kind} slack {corner} (ns)" for kind in ("setup", "hold") for corner in ("slow", "fast")]
    changes = ["cells added", "cells resized", "cells moved", "nets rerouted", "router violations", "antenna violations"]
    missing = [name for name in slacks if name not in figures] + [name for name in changes if name not in counts]
    if missing or result is None:
        print(f"eco-test: FAIL, the table lacks {', '.join(missing or ['its result'])}")
        return 1

    # CHANGES AND ROUTING
    faults = []
    if result != "changed":
        faults.append(f"result is '{result}'")
    if counts["cells added"] + counts["cells resized"] == 0:
        faults.append("no cell was added or resized")
    if counts["nets rerouted"] == 0:
        faults.append("no net was rerouted")
    if counts["router violations"] or counts["antenna violations"]:
        faults.append(f"{counts['router violations']} router and {counts['antenna violations']} antenna violations")

    # MARGINS
    hold = min(figures[f"hold slack {corner} (ns)"][1] for corner in ("slow", "fast"))
    setup = min(figures[f"setup slack {corner} (ns)"][1] for corner in ("slow", "fast"))
    if hold < args.hold_margin:
        faults.append(f"hold reached {hold:+.3f} ns of the {args.hold_margin:.3f} ns margin")
    if setup < args.setup_margin:
        faults.append(f"setup fell to {setup:+.3f} ns, under the {args.setup_margin:.3f} ns margin")

    summary = (f"{counts['cells added']} cells added, {counts['cells resized']} resized, "
               f"{counts['cells moved']} moved, {counts['nets rerouted']} nets rerouted, "
               f"hold {hold:+.3f} ns, setup {setup:+.3f} ns")
    if faults:
        print(f"eco-test: FAIL, {'; '.join(faults)} ({summary})")
        return 1
    print(f"eco-test: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
