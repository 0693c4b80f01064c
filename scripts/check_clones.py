#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HEADER = ["register", "sinks", "copies", "slack_before", "slack_after"]
COPY_NAME = re.compile(r"^(.+)_clone(\d+)$")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if value == value and abs(value) != float("inf") else None


# CLONE TABLE
def read_table(path, problems):
    rows = {}
    header_seen = False
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not header_seen:
                if fields != HEADER:
                    problems.append("%s:%d: header is not %s" % (path, line_number, " ".join(HEADER)))
                    return rows
                header_seen = True
                continue
            where = "%s:%d" % (path, line_number)
            if len(fields) != len(HEADER):
                problems.append("%s: %d fields, expected %d" % (where, len(fields), len(HEADER)))
                continue
            register, sinks, copies, before, after = fields
            if register in rows:
                problems.append("%s: %s is listed twice" % (where, register))
                continue
            if not sinks.isdigit() or not copies.isdigit():
                problems.append("%s: %s has sinks %r and copies %r" % (where, register, sinks, copies))
                continue
            if number(before) is None or number(after) is None:
                problems.append("%s: %s has slack before %r and after %r" % (where, register, before, after))
                continue
            rows[register] = int(copies)
    if not header_seen:
        problems.append("%s: no header line" % path)
    return rows


# PLACED INSTANCES
def read_components(path, problems):
    names = set()
    inside = False
    declared = None
    with open(path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"\s*COMPONENTS (\d+) ;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END COMPONENTS", line):
                break
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                names.add(match.group(1))
    if declared is None:
        problems.append("%s: no COMPONENTS section" % path)
    elif declared != len(names):
        problems.append("%s: COMPONENTS declares %d instances, %d read" % (path, declared, len(names)))
    return names


def main():
    parser = argparse.ArgumentParser(description="Holds the clone table to the copies in a layout DEF.")
    parser.add_argument("--table", required=True, help="clone_report.txt of the cloning stage")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    args = parser.parse_args()

    problems = []
    try:
        rows = read_table(args.table, problems)
        instances = read_components(args.layout, problems)
    except OSError as error:
        print("check_clones: FAIL, cannot read %s" % error)
        return 1

    copies = collections.defaultdict(list)
    for name in instances:
        match = COPY_NAME.match(name)
        if match:
            copies[match.group(1)].append(int(match.group(2)))

    # REGISTERS AND THEIR COPIES
    for register, listed in sorted(rows.items()):
        found = sorted(copies.get(register, []))
        if register not in instances:
            problems.append("%s is listed but not in the layout" % register)
        if found != list(range(listed)):
            problems.append("%s has copies %s in the layout, the table lists %d"
                            % (register, ",".join("_clone%d" % index for index in found) or "none", listed))
    for register in sorted(set(copies) - set(rows)):
        problems.append("%s_clone%d is in the layout but %s is not in the table"
                        % (register, min(copies[register]), register))

    total = sum(len(found) for found in copies.values())
    print("check_clones: %d registers in %s, %d copies in %s" % (len(rows), args.table, total, args.layout))
    for problem in problems[:40]:
        print("FAIL  " + problem)
    if len(problems) > 40:
        print("FAIL  and %d more" % (len(problems) - 40))
    if problems:
        print("check_clones: FAIL, %d %s" % (len(problems), "problem" if len(problems) == 1 else "problems"))
        return 1
    print("check_clones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
