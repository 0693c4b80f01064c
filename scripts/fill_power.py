#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"fill_power: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A name as the activity file keys it: no escapes, '.' between instance and pin."""
    return name.replace("\\", "").replace("/", ".").replace(":", ".")


def read_spef(path):
    """Each net's total capacitance in farads, and its driver's plain name."""
    names = {}
    totals = {}
    drivers = {}
    unit = None
    net = None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            words = line.split()
            key = words[0]
            if key == "*C_UNIT":
                scale = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "F": 1.0}.get(words[2].upper())
                if scale is None:
                    fail(f"unknown capacitance unit {words[2]} in {path}")
                unit = float(words[1]) * scale
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                section = None
                net = names.get(words[1], words[1])
                totals[net] = float(words[2])
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*END"):
                section = None
            elif section == "names" and len(words) == 2:
                names[key] = words[1]
            elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
                ref = words[1]
                if ":" in ref and ref.startswith("*"):
                    index, pin = ref.split(":", 1)
                    ref = names.get(index, index) + ":" + pin
                else:
                    ref = names.get(ref, ref)
                # An instance pin drives with direction O, a port with I.
                if (key == "*I" and words[2] == "O") or (key == "*P" and words[2] == "I"):
                    drivers.setdefault(net, plain(ref))
    if unit is None:
        fail(f"no *C_UNIT in {path}")
    if not totals:
        fail(f"no nets in {path}")
    return {net: value * unit for net, value in totals.items()}, drivers


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"no activity in {path}")
    return rates


parser = argparse.ArgumentParser()
parser.add_argument("--without", required=True, help="typical-corner SPEF without fill")
parser.add_argument("--with", dest="filled", required=True, help="typical-corner SPEF with fill")
parser.add_argument("--activity", required=True, help="the sign-off's activity file")
parser.add_argument("--clock", required=True, help="PORT:PERIOD_NS of a clock, whose rate must read two transitions a period")
parser.add_argument("--voltage", type=float, default=1.2)
parser.add_argument("--signoff-report", required=True, help="the sign-off's report of the same layout, with its power")
parser.add_argument("--def", dest="def_file", required=True, help="the routed layout's DEF, by the path that the sign-off names")
parser.add_argument("--limit", type=float, required=True, help="power limit, mW")
parser.add_argument("--report", required=True)
parser.add_argument("--nets", required=True, help="table of each net's capacitance with and without fill")
arguments = parser.parse_args()

# SIGN-OFF OF THE SAME LAYOUT
# The activity and the power without fill count only for the layout that the
# sign-off read.
try:
    signoff = json.load(open(arguments.signoff_report))
    signoff_power = float(signoff["figures"]["power_mw"])
    signed = signoff["inputs"].get(os.path.normpath(arguments.def_file))
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no power or final DEF in {arguments.signoff_report}: {error}")
digest = hashlib.sha256()
try:
    with open(arguments.def_file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")
if signed != digest.hexdigest():
    fail(f"{arguments.signoff_report} signed off another layout than {arguments.def_file}")

# INPUTS
without, drivers = read_spef(arguments.without)
filled, _ = read_spef(arguments.filled)
rates = read_activity(arguments.activity)
missing = sorted(set(without) ^ set(filled))
if missing:
    fail(f"{len(missing)} nets are in one SPEF only, {missing[0]} first")

# The activity's rate is in transitions per second: the clock port must read
# two a period.
port, period = arguments.clock.split(":")
if port not in rates:
    fail(f"no activity for the clock port {port}")
expected = 2.0 / (float(period) * 1e-9)
if abs(rates[port] / expected - 1.0) > 0.01:
    fail(f"clock {port} reads {rates[port]:.4g}, not {expected:.4g} transitions per second")

# ADDED SWITCHING POWER
# Each net switches its added capacitance at its driver's rate, at C V^2 / 2
# a transition.
energy = arguments.voltage ** 2 / 2.0
rows = []
added = 0.0
gained = 0
unknown = 0
unknown_capacitance = 0.0
power = 0.0
for net, before in without.items():
    delta = filled[net] - before
    added += delta
    if delta > 0:
        gained += 1
    driver = drivers.get(net)
    rate = rates.get(driver) if driver else None
    if rate is None:
        if delta > 0:
            unknown += 1
            unknown_capacitance += delta
        rate = 0.0
    watts = rate * delta * energy
    power += watts
    rows.append((delta, net, before, filled[net], rate, watts, driver or "-"))
if not gained:
    fail("no net gained capacitance with fill")

rows.sort(key=lambda row: -row[0])
with open(arguments.nets, "w") as table:
    table.write("net\twithout_fF\twith_fF\tadded_fF\trate_per_s\tadded_uW\tdriver\n")
    for delta, net, before, after, rate, watts, driver in rows:
        table.write(f"{net}\t{before * 1e15:.3f}\t{after * 1e15:.3f}\t{delta * 1e15:.3f}\t{rate:.6g}\t{watts * 1e6:.4f}\t{driver}\n")

total = signoff_power + power * 1e3
with open(arguments.report, "w") as report:
    report.write(f"nets {len(without)} gained {gained}\n")
    report.write(f"capacitance without fill {sum(without.values()) * 1e12:.3f} pF with fill {sum(filled.values()) * 1e12:.3f} pF added {added * 1e12:.3f} pF\n")
    report.write(f"nets without activity {unknown} with {unknown_capacitance * 1e12:.4f} pF added\n")
    report.write(f"added switching power {power * 1e3:.3f} mW at {arguments.voltage} V\n")
    report.write(f"power sign-off {signoff_power:.1f} mW with fill {total:.2f} mW limit {arguments.limit:.1f} mW\n")
    report.write("largest added power\n")
    for delta, net, before, after, rate, watts, driver in sorted(rows, key=lambda row: -row[5])[:10]:
        report.write(f"  {net} {delta * 1e15:.2f} fF at {rate:.4g} per s: {watts * 1e6:.1f} uW\n")
print(f"fill_power: {added * 1e12:.3f} pF added on {gained} nets, {power * 1e3:.3f} mW, "
      f"{total:.2f} mW against {arguments.limit:.1f} mW")
if total > arguments.limit:
    fail(f"{total:.2f} mW with fill is over the limit of {arguments.limit:.1f} mW")
