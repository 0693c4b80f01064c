#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
import time
from multiprocessing import Pool

from echo_model import EchoModel, INIT_CYCLES, STEP, H_UNITY
from echo_path import CANCELLER_LAG, clamp12, nearest

WINDOW = 8192
TONE_FREQUENCY = 0.0371  # cycles per sample, shares no short period with the 4-cycle lanes

# Linear echo, one tap per canceller tap, so that 8 taps can cancel it fully
ECHO_TAPS = (0.30, -0.15 + 0.10j, 0.08, 0.05j, -0.03, 0.02 + 0.01j, 0.01, -0.01j)

# Name: (kind, levels of each part or tone amplitude)
TRANSMITS = {
    "qam16-2047": ("qam", (682, 2047)),
    "qam16-1700": ("qam", (566, 1700)),
    "qam16-1200": ("qam", (400, 1200)),
    "qpsk-1447": ("qam", (1447,)),
    "qpsk-2047": ("qam", (2047,)),
    "tone-2047": ("tone", 2047),
    "tone-1400": ("tone", 1400),
    "tone-1000": ("tone", 1000),
}


def step_word(steps):
    return steps[0] | steps[1] << 8 | steps[2] << 16


def parse_steps(text):
    fields = tuple(int(part) for part in text.split(","))
    if len(fields) != 3 or not all(0 <= field <= 15 for field in fields):
        raise argparse.ArgumentTypeError("expected SW,SG,SH, each 0 to 15")
    return fields


# TRANSMIT

class Transmit:
    def __init__(self, name, seed):
        self.kind, self.levels = TRANSMITS[name]
        self.random = random.Random(seed)
        self.phase = 2 * math.pi * self.random.random()
        self.count = 0

    def next(self):
        if self.kind == "tone":
            angle = self.phase + 2 * math.pi * TONE_FREQUENCY * self.count
            sample = self.levels * cmath.exp(1j * angle)
            self.count += 1
            return clamp12(nearest(sample.real)), clamp12(nearest(sample.imag))
        choose = self.random.choice
        levels = self.levels + tuple(-level for level in self.levels)
        return choose(levels), choose(levels)


# ECHO

class Echo:
    """Receive samples that carry the echo of what was sent, 19 cycles late."""

    def __init__(self, seed, noise=1.0):
        self.random = random.Random(seed + 1000)
        self.noise = noise
        self.sent = [0j] * (CANCELLER_LAG + len(ECHO_TAPS))
        self.position = 0

    def next(self, tx):
        depth = len(self.sent)
        self.sent[self.position % depth] = tx
        echo = 0j
        for k, tap in enumerate(ECHO_TAPS):
            echo += tap * self.sent[(self.position - CANCELLER_LAG - k) % depth]
        self.position += 1
        draw = self.random.uniform
        return (clamp12(nearest(echo.real + draw(-self.noise, self.noise))),
                clamp12(nearest(echo.imag + draw(-self.noise, self.noise))))


# ONE RUN

def run(item):
    transmit_name, taps, steps, seed, cycles = item
    started = time.time()
    model = EchoModel(out_taps=taps)
    transmit = Transmit(transmit_name, seed)
    echo = Echo(seed)
    previous_rx = (0, 0)
    echo_power = residual_power = 0
    windows = []
    h0_moves = []
    for cycle in range(cycles):
        if cycle == INIT_CYCLES:
            model.write_register(STEP, step_word(steps))

        # the transmitter sends zero while tx_valid is low
        active = cycle >= INIT_CYCLES
        tx = transmit.next() if active else (0, 0)
        rx = echo.next(complex(*tx))
        out_valid, out_i, out_q = model.step(int(active), tx[0], tx[1], 1, rx[0], rx[1])

        # out_* of cycle c + 1 is the receive of cycle c - 1 less its estimate
        if out_valid:
            echo_power += 16 * (previous_rx[0] ** 2 + previous_rx[1] ** 2)
            residual_power += out_i * out_i + out_q * out_q
        previous_rx = rx

        # windows are counted back from the end of the run
        if (cycles - 1 - cycle) % WINDOW == 0:
            windows.append(decibels(echo_power, residual_power))
            echo_power = residual_power = 0
            h0_i, h0_q = model.h(0)
            h0_moves.append(max(abs(h0_i - H_UNITY), abs(h0_q)))

    w_peak = max(max(abs(part) for part in model.w(k)) for k in range(taps))
    h_peak = max(max(abs(part) for part in model.h(j)) for j in range(4))
    return {"transmit": transmit_name, "taps": taps, "steps": steps, "seed": seed,
            "cycles": cycles, "db": windows[-1], "windows": windows, "h0": model.h(0),
            "h0_move": max(h0_moves), "h0_held": not any(h0_moves[len(h0_moves) // 2:]),
            "w_peak": w_peak, "h_peak": h_peak,
            "seconds": time.time() - started}


def decibels(echo_power, residual_power):
    if residual_power == 0:
        return float("inf")
    if echo_power == 0:
        return float("-inf")
    return 10 * math.log10(echo_power / residual_power)


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Echo to residual ratio of the model at given step sizes, on a linear echo "
                    "of 8 taps and transmit of several levels and spectra.")
    parser.add_argument("--step", type=parse_steps, nargs="+", default=[],
                        help="SW,SG,SH settings that every run must hold above the bar")
    parser.add_argument("--survey", type=parse_steps, nargs="+", default=[],
                        help="SW,SG,SH settings that are run and printed without the bar")
    parser.add_argument("--transmit", nargs="+", choices=list(TRANSMITS), default=list(TRANSMITS))
    parser.add_argument("--taps", type=int, nargs="+", default=[8, 16])
    parser.add_argument("--seed", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--cycles", type=int, default=200000, help="cycles per run (default 200000)")

    # Settled runs read about 38 to 56 dB under a noise floor of 54 to 61 dB
    # and diverged ones below 0 dB. The bar also fails a run that neither
    # settles nor saturates within its length.
    parser.add_argument("--bar", type=float, default=30.0,
                        help="lowest echo to residual ratio over the last %d cycles, dB (default 30)"
                        % WINDOW)
    parser.add_argument("--jobs", type=int, default=4, help="processes, at most 4 (default 4)")
    args = parser.parse_args()
    if not args.step and not args.survey:
        parser.error("give --step or --survey")

    held = set(args.step)
    items = [(name, taps, steps, seed, args.cycles)
             for steps in args.step + args.survey for name in args.transmit
             for taps in args.taps for seed in args.seed]
    failed = 0
    started = time.time()
    print("%-11s %4s %-8s %4s %7s %7s %7s %-12s %7s %7s %5s %5s  %s"
          % ("transmit", "taps", "step", "seed", "cycles", "mid dB", "dB", "h0", "h0 move",
             "h0 held", "|w|", "|h|", "verdict"))
    with Pool(max(1, min(4, args.jobs))) as pool:
        for result in pool.imap(run, items):
            below = result["db"] < args.bar
            if result["steps"] in held:
                verdict = "FAIL" if below else "pass"
                failed += below
            else:
                verdict = "below bar" if below else "above bar"
            print("%-11s %4d %-8s %4d %7d %7.1f %7.1f %-12s %7d %7s %5d %5d  %s (%.0f s)" % (
                result["transmit"], result["taps"], "%d,%d,%d" % result["steps"], result["seed"],
                result["cycles"], result["windows"][len(result["windows"]) // 2], result["db"],
                "%d,%d" % result["h0"], result["h0_move"], "yes" if result["h0_held"] else "no",
                result["w_peak"], result["h_peak"], verdict, result["seconds"]))
            sys.stdout.flush()
    print("%d runs in %.0f s, %d held runs below %.1f dB" % (
        len(items), time.time() - started, failed, args.bar))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
