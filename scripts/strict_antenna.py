#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

# The kit's deck grants a gate the limits with a diode as soon as a diode lies
# anywhere on its net, even one joined only on a higher metal. The run-time
# copy counts a diode for a layer only once it is joined at that layer.
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"


def rewrite(text, deck_dir):
    """Returns the strict deck; each edit must apply exactly where expected."""
    edits = [
        # Each layer's ratio reads zero where a diode already joins that net
        # at that layer, and is judged as if no diode existed otherwise.
        ('{ var => eval(layer.to_s) },',
         '{ "d" => diode, var => eval(layer.to_s) },', 1),
        ("\"put('#{ratio_name}', area(#{var}) / area)\"",
         "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
        # The net-wide diode flag is cleared, so the limits with a diode never apply.
        ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
         "\"put('has_diode', 0)\"", 1),
    ]
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            raise ValueError(f"expected {count} of {old!r} in the deck, found {found}")
        text = text.replace(old, new)
    # The copy runs from the build folder; its helper files stay in the kit.
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(hits) != 1:
        raise ValueError(f"expected one script_dir line in the deck, found {len(hits)}")
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = f"{indent}script_dir = '{deck_dir}'"
    return "\n".join(lines)


def summarise(report):
    """Counts the markers of each rule in a KLayout marker database."""
    root = ET.parse(report).getroot()
    counts = {}
    boxes = {}
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} has no items section")
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = item.find("values")
        if values is not None:
            for value in values.findall("value"):
                boxes.setdefault(rule, []).append(value.text)
    return counts, boxes


# EXIT STATUS
# 0 for no marker, 1 for markers, 2 when the deck could not be rewritten or run
# or its report is missing or unreadable.
def main():
    parser = argparse.ArgumentParser(description="Strict antenna reading of a GDS with a run-time copy of the kit's deck.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck copy and the report")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        print("strict antenna: PDK_ROOT is not set")
        return 2
    deck = os.path.join(pdk, DECK)
    if not os.path.isfile(args.gds):
        print(f"strict antenna: no GDS at {args.gds}")
        return 2
    try:
        strict = rewrite(open(deck).read(), os.path.dirname(deck))
    except (OSError, ValueError) as error:
        print(f"strict antenna: {error}")
        return 2
    os.makedirs(args.work, exist_ok=True)
    strict_deck = os.path.join(args.work, "strict_antenna.drc")
    # KLayout reads a relative report path from the input layout's folder.
    report = os.path.abspath(os.path.join(args.work, "strict_antenna.lyrdb"))
    with open(strict_deck, "w") as handle:
        handle.write(strict)
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", strict_deck, "-rd", f"input={args.gds}",
                          "-rd", f"topcell={args.top}", "-rd", f"report={report}"])
    if run.returncode != 0 or not os.path.isfile(report):
        print(f"strict antenna: the deck run failed (exit {run.returncode}) or wrote no report")
        return 2
    try:
        counts, boxes = summarise(report)
    except (ET.ParseError, ValueError) as error:
        print(f"strict antenna: {error}")
        return 2
    total = sum(counts.values())
    with open(args.summary, "w") as handle:
        handle.write(f"strict antenna reading of {args.gds}: {total} markers\n")
        for rule in sorted(counts):
            handle.write(f"{rule}: {counts[rule]}\n")
            for box in boxes.get(rule, [])[:50]:
                handle.write(f"    {box}\n")
    print(open(args.summary).read(), end="")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
