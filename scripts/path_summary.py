#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?\s*$")
ENDPOINT = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?\s*$")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)?$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    paths = []
    path = None
    pending = None
    for line in open(report):
        line = line.rstrip("\n")
        match = PATH_START.match(line)
        if match:
            path = {"start": match.group(1), "start_note": match.group(2) or ""}
            pending = "start"
            continue
        match = ENDPOINT.match(line)
        if match and path is not None:
            path["end"] = match.group(1)
            path["end_note"] = match.group(2) or ""
            pending = "end"
            continue
        if pending and line.startswith(" ") and line.strip().startswith("("):
            path[pending + "_note"] = line.strip().strip("()")
            pending = None
            continue
        pending = None
        match = SLACK.match(line)
        if match and path is not None:
            path["slack"] = float(match.group(1))
            paths.append(path)
            path = None
    return paths


def clock_of(note):
    match = CLOCKED_BY.search(note)
    return match.group(1) if match else ""


def classify(path):
    start_note = path["start_note"]
    end_note = path["end_note"]
    if "input port" in start_note or "output port" in end_note:
        return "port"
    if re.search(r"\.u_macro$", path["start"]):
        return "SRAM read"
    if re.search(r"\.u_macro(/|$)", path["end"]):
        return "SRAM input"
    if clock_of(start_note) and clock_of(end_note) and clock_of(start_note) != clock_of(end_note):
        return "crossing"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run, each with its class.")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    rows = []
    for mode in sorted(os.listdir(args.timing)):
        for kind, corner_glob in (("setup", "slow_*"), ("hold", "fast_*")):
            reports = glob.glob(os.path.join(args.timing, mode, corner_glob, kind + ".rpt"))
            if len(reports) != 1:
                print(f"path summary: expected one {kind} report of mode {mode} at {corner_glob}, found {len(reports)}")
                return 2
            paths = read_paths(reports[0])
            if not paths:
                print(f"path summary: no path read from {reports[0]}")
                return 2
            corner = os.path.basename(os.path.dirname(reports[0]))
            for path in sorted(paths, key=lambda item: item["slack"])[: args.count]:
                rows.append((mode, kind, corner, path["slack"], classify(path), path["start"], path["end"]))

    header = ("mode", "check", "corner", "slack (ns)", "class", "startpoint", "endpoint")
    table = [header]
    for mode, kind, corner, slack, kind_class, start, end in rows:
        table.append((mode, kind, corner, f"{slack:+.3f}", kind_class, f"``{start}``", f"``{end}``"))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
