#!/usr/bin/env python3
import argparse
import math
import os
import sys

from echo_model import EchoModel, CONTROL, DELAY, STEP
from echo_path import Stimulus

FIELDS = """\
Every line of the cycle trace is one core cycle c, counted from the first cycle
out of core reset, and gives the register contents held in that cycle. A
sample's index m is the cycle in which its tap-0 product reaches the
subtractor. Complex values are printed as I,Q in decimal.

  c        cycle number
  x        transmit port register, x(c)
  xd       bulk delay output, xd(m) for m = c + 17
  u        input FIR output, u(m) for m = c + 15
  mag      magnitude register, mag(m) for m = c + 9, with k and fe of the
           same index (fe is forced to 0 at k = 511)
  gk gk1   table read registers, G[k] and G[k+1] of index m = c + 7
  g        interpolated gain, g(m) for m = c + 5
  v        gain multiply output, v(m) for m = c + 3
  S        estimate at the subtractor, S(c), before rounding
  y        round(S(c), 13), zero before cycle 256
  r        receive port register, r(c) (rx presented in c - 1)
  e        cancelled sample e(c), on out_i and out_q in cycle c + 1
  ee       adaptation error ee(c), zero when rx_valid of c - 1 was low
  lee      error at the lanes in lane cycle c, ee(c - 2)
  fz       freeze state of the period that contains c
  a0 ...   anchor held by lane g in cycle c, v(c0 - 2 - 4g) for the
           period starting at c0

The event file lists, in cycle order:

  <t> d      d(p) held at the west end in t = p + 4L + 4, with its apply
             and leak flags, k, fe and u(p). d is defined only where
             apply=1, because the lanes hold their partial sums while frozen.
  <t> table  entry written on port B in cycle t (visible to forward reads of
             cycle t by bypass, and to everything else from t + 1)
  <t> w      output coefficient w_k holding its new value from cycle t
  <t> h      input coefficient h_j holding its new value from cycle t

Only coefficient updates that change the value are listed.
"""


def complex_text(value):
    return "%d,%d" % value


def cycle_line(record, lanes):
    parts = ["c=%d" % record["cycle"]]
    for name in ("x", "xd", "u"):
        parts.append("%s=%s" % (name, complex_text(record[name])))
    parts.append("mag=%d k=%d fe=%d" % (record["mag"], record["k"], record["fe"]))
    for name in ("gk", "gk1", "g", "v", "S", "y", "r", "e", "ee"):
        parts.append("%s=%s" % (name, complex_text(record[name])))
    parts.append("lee=%s fz=%d" % (complex_text(record["lane_ee"]), record["fz"]))
    for lane in range(lanes):
        parts.append("a%d=%s" % (lane, complex_text(record["anchors"][lane])))
    return " ".join(parts)


def event_line(record):
    kind = record["kind"]
    if kind == "d":
        text = "d p=%d d=%s apply=%d leak=%d k=%d fe=%d u=%s" % (
            record["p"], complex_text(record["d"]), record["apply"], record["leak"],
            record["k"], record["fe"], complex_text(record["u"]))
    elif kind == "table":
        text = "table entry=%d value=%s p=%d" % (
            record["entry"], complex_text(record["value"]), record["p"])
    elif kind == "w":
        text = "w k=%d value=%s" % (record["k"], complex_text(record["value"]))
    else:
        text = "h j=%d value=%s p=%d du=%s xd=%s" % (
            record["j"], complex_text(record["value"]), record["p"],
            complex_text(record["du"]), complex_text(record["xd"]))
    return record["cycle"], "%d %s" % (record["cycle"], text)


def parse_window(text):
    start, _, end = text.partition(":")
    return int(start), int(end)


def parse_steps(text):
    fields = [int(part) for part in text.split(",")]
    if len(fields) != 3 or not all(0 <= f <= 15 for f in fields):
        raise argparse.ArgumentTypeError("expected SW,SG,SH, each 0 to 15")
    return fields


def main():
    parser = argparse.ArgumentParser(
        description="Run the reference model on a synthetic echo and write a cycle trace.",
        epilog=FIELDS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("output", help="cycle trace file, e.g. build/model/trace.txt")
    parser.add_argument("--events", help="event file (default: OUTPUT with .events.txt)")
    parser.add_argument("--cycles", type=int, default=20000, help="cycles to run (default 20000)")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed (default 1)")
    parser.add_argument("--taps", type=int, default=16, help="OUT_TAPS (default 16)")
    parser.add_argument("--delay", type=int, default=0, help="DELAY register, 0 to 255 (default 0)")
    parser.add_argument("--steps", type=parse_steps, default=[6, 0, 6],
                        help="SW,SG,SH step fields (default 6,0,6)")
    parser.add_argument("--config-cycle", type=int, default=300,
                        help="first cycle in which DELAY and STEP hold the values above (default 300)")
    parser.add_argument("--freeze", type=parse_window, action="append", default=[],
                        metavar="START:END",
                        help="CONTROL.freeze held high in cycles START to END-1 (repeatable)")
    parser.add_argument("--level", type=int, default=600,
                        help="transmit rms per part; peaks reach three times this (default 600)")
    parser.add_argument("--full-scale", action="store_true",
                        help="transmit random full-scale QPSK instead")
    parser.add_argument("--noise", type=int, default=2, help="receive noise, uniform +-N (default 2)")
    parser.add_argument("--extra-lag", type=int, default=2,
                        help="echo lag beyond the canceller's tap 0 (default 2)")
    args = parser.parse_args()

    events_path = args.events or os.path.splitext(args.output)[0] + ".events.txt"
    for path in (args.output, events_path):
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)

    events = []
    trace_file = open(args.output, "w")

    def collect(record):
        if record["kind"] == "cycle":
            trace_file.write(cycle_line(record, model.lanes) + "\n")
        else:
            events.append(event_line(record))

    model = EchoModel(args.taps, trace=collect)
    stimulus = Stimulus(seed=args.seed, level=args.level, noise=args.noise, delay=args.delay,
                        extra_lag=args.extra_lag, full_scale=args.full_scale)
    writes = {args.config_cycle: [(DELAY, args.delay),
                                  (STEP, args.steps[0] | args.steps[1] << 8 | args.steps[2] << 16)]}
    for start, end in args.freeze:
        writes.setdefault(start, []).append((CONTROL, 1))
        writes.setdefault(end, []).append((CONTROL, 0))

    trace_file.write("# seed=%d taps=%d delay=%d steps=%d,%d,%d config_cycle=%d freeze=%s\n" % (
        args.seed, args.taps, args.delay, *args.steps, args.config_cycle,
        " ".join("%d:%d" % window for window in args.freeze) or "none"))

    echo_power = residual_power = 0
    for cycle in range(args.cycles):
        for offset, value in writes.get(cycle, ()):
            model.write_register(offset, value)
        tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q = stimulus.next()
        out_valid, out_i, out_q = model.step(tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q)
        if cycle >= args.cycles - 4096:
            echo_power += 16 * (rx_i * rx_i + rx_q * rx_q)
            residual_power += out_i * out_i + out_q * out_q
    trace_file.close()

    events.sort(key=lambda item: item[0])
    with open(events_path, "w") as event_file:
        for _, line in events:
            event_file.write(line + "\n")

    print("wrote %d cycles to %s and %d events to %s" % (
        args.cycles, args.output, len(events), events_path))
    if echo_power and residual_power:
        print("echo to residual over the last 4096 cycles: %.1f dB" % (
            10 * math.log10(echo_power / residual_power)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
