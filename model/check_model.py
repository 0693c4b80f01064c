#!/usr/bin/env python3
import argparse
import math
import sys
import time
from multiprocessing import Pool

from echo_model import (EchoModel, CONTROL, STATUS, DELAY, STEP, CLIP_COUNT, GAIN_UNITY, H_UNITY,
                        round_shift, saturate)
from echo_path import Stimulus, EchoPath, CANCELLER_LAG, OUTPUT_TAPS, clamp12

STEPS = (6, 0, 6)
WINDOW = 8192

# A second reflection for models beyond 8 taps. At the adaptation's extra lag
# of 2 it reaches taps 8 to 15, as strong as the first reaches taps 2 to 7.
SECOND_REFLECTION = (0.45 - 0.1j, -0.2 + 0.1j, 0.12j, 0.08, -0.05 + 0.03j, 0.03, -0.02j, 0.01)


def step_word(steps):
    return steps[0] | steps[1] << 8 | steps[2] << 16


def decibels(numerator, denominator):
    if denominator <= 0:
        return float("inf")
    if numerator <= 0:
        return float("-inf")
    return 10 * math.log10(numerator / denominator)


class Bench:
    """Drives the model from a stimulus and keeps echo and residual power per window."""

    def __init__(self, taps=16, stimulus=None, trace=None, window=WINDOW):
        self.model = EchoModel(taps, trace=trace)
        self.window = window
        self.stimulus = stimulus or Stimulus()
        self.writes = {}
        self.rx_history = [(0, 0), (0, 0)]
        self.windows = []
        self.echo = 0
        self.residual = 0
        self.count = 0

    def write(self, cycle, offset, value):
        self.writes.setdefault(cycle, []).append((offset, value))

    def run(self, cycles, hook=None):
        model = self.model
        for _ in range(cycles):
            cycle = model.cycle
            for offset, value in self.writes.get(cycle, ()):
                model.write_register(offset, value)
            if hook is not None:
                hook(cycle)
            inputs = self.stimulus.next()
            out_valid, out_i, out_q = model.step(*inputs)

            # out_* of cycle c + 1 cancels rx presented in cycle c - 1
            rx_i, rx_q = self.rx_history[(cycle - 1) & 1]
            self.rx_history[cycle & 1] = (inputs[4], inputs[5])
            if out_valid:
                self.echo += 16 * (rx_i * rx_i + rx_q * rx_q)
                self.residual += out_i * out_i + out_q * out_q
            self.count += 1
            if self.count == self.window:
                self.windows.append((cycle + 1, self.echo, self.residual))
                self.echo = self.residual = self.count = 0

    def erle(self, last=1):
        echo = sum(window[1] for window in self.windows[-last:])
        residual = sum(window[2] for window in self.windows[-last:])
        return decibels(echo, residual)


def coefficients(model):
    return ([model.w(k) for k in range(model.taps)], [model.h(j) for j in range(4)],
            [model.table(n) for n in range(512)])


# ADAPTATION

def echo_path(lag, taps):
    if taps <= 8:
        return EchoPath(lag)
    return EchoPath(lag, output_taps=OUTPUT_TAPS + SECOND_REFLECTION[:taps - 8])


def check_adaptation(cycles=100000, steps=STEPS, delay=40, extra_lag=2, seed=11,
                     limit_db=25.0, taps=16, echo_taps=None):
    lines = []
    lag = CANCELLER_LAG + delay + extra_lag
    echo_taps = echo_taps or taps
    bench = Bench(taps, stimulus=Stimulus(seed=seed, path=echo_path(lag, echo_taps)))
    bench.write(300, DELAY, delay)
    bench.write(300, STEP, step_word(steps))
    bench.run(cycles)
    model = bench.model

    held = Bench(taps, stimulus=Stimulus(seed=seed, path=echo_path(lag, echo_taps)))
    held.write(300, DELAY, delay)
    held.write(300, STEP, step_word((steps[0], 15, 15)))
    held.run(cycles)

    figures = ", ".join("%.1f" % decibels(echo, residual)
                        for _, echo, residual in bench.windows[::max(1, len(bench.windows) // 8)])
    lines.append("echo to residual per %d-cycle window: %s" % (WINDOW, figures))
    final = bench.erle()
    lines.append("final window %.1f dB (limit %.1f dB), with table and input FIR held %.1f dB"
                 % (final, limit_db, held.erle()))

    moved = sum(1 for n in range(512) if model.table(n) != (GAIN_UNITY, 0))
    h_move = max(abs(model.h(0)[0] - H_UNITY), abs(model.h(0)[1]),
                 *(abs(part) for j in range(1, 4) for part in model.h(j)))
    lines.append("table entries moved %d, largest input FIR change %d LSB" % (moved, h_move))
    lines.append("h = %s" % [model.h(j) for j in range(4)])
    lines.append("w = %s" % [model.w(k) for k in range(model.taps)])
    passed = final >= limit_db and moved >= 32 and h_move >= 16

    # Beyond 8 taps the upper half must carry its reflection.
    if echo_taps > 8:
        energy = [wi * wi + wq * wq for wi, wq in (model.w(k) for k in range(model.taps))]
        share = sum(energy[8:]) / max(1, sum(energy))
        lines.append("echo over %d taps, share of the w energy in taps 8 and up %.2f (limit 0.15)"
                     % (echo_taps, share))
        passed = passed and share >= 0.15
    return passed, lines


# TABLE END

def check_table_end(cycles=30000, steps=STEPS, full_scale=True, level=600, seed=12, taps=16):
    forward = {"samples": 0, "k511": 0}
    k_of = {}
    low_of = {}
    g_of = {}
    writes = []
    applied = {}

    def collect(record):
        kind = record["kind"]
        if kind == "cycle":
            c = record["cycle"]
            if c < 400:
                return
            k_of[c + 9] = (record["k"], record["fe"])
            low_of[c + 7] = record["gk"]
            g_of[c + 5] = record["g"]
            forward["samples"] += 1
            forward["k511"] += record["k"] == 511
        elif kind == "table":
            writes.append((record["entry"], record["p"]))
        elif kind == "d" and record["apply"]:
            applied[record["p"]] = record["k"]

    bench = Bench(taps, stimulus=Stimulus(seed=seed, full_scale=full_scale, level=level),
                  trace=collect)
    bench.write(300, STEP, step_word(steps))
    bench.run(cycles)
    model = bench.model

    # interpolation at k = 511 must return G[511] itself
    compared = mismatched = 0
    for m, (k, fe) in k_of.items():
        if k == 511 and m in g_of:
            compared += 1
            if fe != 0 or g_of[m] != low_of[m]:
                mismatched += 1

    # anchors whose write lies beyond the run are left out
    at_top = [p for p, k in applied.items()
              if k == 511 and p + model.d_offset + 5 < model.cycle]
    entry_0_writes = sum(1 for entry, source in writes if entry == 0 and source in at_top)
    wrong_pairs = sum(1 for p in at_top
                      if sorted(entry for entry, source in writes if source == p) != [511])
    share = forward["k511"] / max(1, forward["samples"])
    g511 = model.table(511)
    moved_511 = abs(g511[0] - GAIN_UNITY) + abs(g511[1])
    lines = [
        "k = 511 in %.1f%% of samples, %d applied anchors at k = 511" % (100 * share, len(at_top)),
        "G[511] = %s, G[510] = %s, G[0] = %s, writes to entry 0 at k = 511: %d" % (
            g511, model.table(510), model.table(0), entry_0_writes),
        "anchors at k = 511 writing other than entry 511 alone: %d" % wrong_pairs,
        "gain at k = 511 differing from G[511]: %d of %d" % (mismatched, compared),
    ]
    passed = (share > 0.5 and entry_0_writes == 0 and model.table(0) == (GAIN_UNITY, 0)
              and wrong_pairs == 0 and compared > 0 and mismatched == 0 and moved_511 >= 64)
    return passed, lines


# FREEZE

def freeze_run(cycles, steps, seed, window, echo_change, taps):
    """One run with its coefficient changes, d events and snapshots, freeze window or none."""
    result = {"d": [], "changes": {"w": [], "h": [], "table": []}, "snapshots": {}}
    current = {}
    initial = {"w": (0, 0), "h": (0, 0), "table": (GAIN_UNITY, 0)}

    def collect(record):
        kind = record["kind"]
        if kind == "d":
            result["d"].append((record["p"], record["cycle"], record["apply"]))
        elif kind in initial:
            key = (kind, record.get("k", record.get("j", record.get("entry"))))
            old = current.get(key, (H_UNITY, 0) if key == ("h", 0) else initial[kind])
            value = record["value"]
            result["changes"][kind].append(
                (record["cycle"], (value[0] - old[0]) ** 2 + (value[1] - old[1]) ** 2))
            current[key] = value

    path = EchoPath(CANCELLER_LAG + 2)
    bench = Bench(taps, stimulus=Stimulus(seed=seed, path=path), trace=collect, window=512)
    model = bench.model
    bench.write(300, STEP, step_word(steps))
    if window:
        bench.write(window[0], CONTROL, 1)
        bench.write(window[1], CONTROL, 0)
        marks = (window[0] + 64, window[1])
    else:
        marks = ()

    def hook(cycle):
        if cycle in marks:
            result["snapshots"][cycle] = coefficients(model)
        if echo_change is not None and cycle == echo_change[0]:
            path.gain = echo_change[1]

    bench.run(cycles, hook)
    result["windows"] = bench.windows
    result["lanes"] = model.lanes
    return result


def check_freeze(cycles=64000, steps=STEPS, start=40000, end=45000, echo_change=None, seed=13,
                 taps=16):
    span = 8192
    frozen_run = freeze_run(cycles, steps, seed, (start, end), echo_change, taps)
    reference = freeze_run(cycles, steps, seed, None, echo_change, taps)
    lanes = frozen_run["lanes"]

    # Fz(c0) is the freeze bit held in cycle c0 - 2
    frozen = set(c0 for c0 in range(start + 2, end + 2) if c0 % 4 == 0)
    resumed_at = max(frozen) + 4
    wrong_apply = 0
    dropped = 0
    for p, tp, apply in frozen_run["d"]:
        periods = set(p + 2 + 4 * lane for lane in range(lanes))
        expected = p + 2 >= 256 and not frozen.intersection(periods)
        wrong_apply += apply != expected
        dropped += tp >= resumed_at and not apply

    def power(run, first, last):
        return sum(residual for c, _, residual in run["windows"] if first < c <= last)

    def movement(run, kind, first, last):
        return math.sqrt(sum(size for c, size in run["changes"][kind] if first <= c < last))

    rise = decibels(power(frozen_run, end, end + span), power(reference, end, end + span))
    ratios = {}
    for kind in ("w", "h", "table"):
        ratios[kind] = (movement(frozen_run, kind, end, end + 1024)
                        / max(1.0, movement(reference, kind, end, end + 1024)))
    snapshots = frozen_run["snapshots"]
    unchanged = snapshots[start + 64] == snapshots[end]
    resumed = all(any(end <= c < end + 512 for c, _ in frozen_run["changes"][kind])
                  for kind in ratios)
    lines = [
        "coefficients unchanged while frozen: %s, apply flags differing from the rule: %d"
        % (unchanged, wrong_apply),
        "anchors not applied after the freeze: %d (expected %d)" % (dropped, lanes),
        "residual over %d cycles after leaving, against a run without freeze: %+.2f dB"
        % (span, rise),
        "coefficient movement in the first 1024 cycles against that run: "
        + ", ".join("%s %.2f" % item for item in ratios.items()),
        "all three parts updating within 512 cycles of leaving: %s" % resumed,
    ]
    passed = (unchanged and wrong_apply == 0 and dropped == lanes and rise <= 1.0
              and resumed and all(ratio <= 1.5 for ratio in ratios.values()))
    return passed, lines


# DRIFT

def check_drift(cycles=3000000, steps=STEPS, delay=10, seed=14, reports=6, margin=0.75, taps=16):
    bench = Bench(taps, stimulus=Stimulus(seed=seed, delay=delay))
    bench.write(300, DELAY, delay)
    bench.write(300, STEP, step_word(steps))
    model = bench.model
    extremes = {"w": 0, "h": 0, "g_low": GAIN_UNITY, "g_high": GAIN_UNITY, "g_q": 0}
    lines = []
    chunk = 4096
    report_every = max(chunk, (cycles // reports) // chunk * chunk)
    done = 0
    while done < cycles:
        run = min(chunk, cycles - done)
        bench.run(run)
        done += run
        w_peak = max(max(abs(model.w_i[k]), abs(model.w_q[k])) for k in range(model.taps))
        h_peak = max(max(abs(model.h_i[j]), abs(model.h_q[j])) for j in range(4))
        extremes["w"] = max(extremes["w"], w_peak)
        extremes["h"] = max(extremes["h"], h_peak)
        extremes["g_low"] = min(extremes["g_low"], min(model.g_i))
        extremes["g_high"] = max(extremes["g_high"], max(model.g_i))
        extremes["g_q"] = max(extremes["g_q"], max(abs(q) for q in model.g_q))
        if done % report_every == 0 or done == cycles:
            used = [n for n in range(512) if model.table(n) != (GAIN_UNITY, 0)]
            mean_i = sum(model.g_i[n] for n in used) / max(1, len(used))
            mean_q = sum(model.g_q[n] for n in used) / max(1, len(used))
            lines.append("%8d cycles: %.1f dB, |w| %5d, |h| %5d, h0 %s, table I %d..%d, "
                         "|Q| <= %d, mean of %d moved entries %.0f,%.0f" % (
                             done, bench.erle(), w_peak, h_peak, model.h(0), min(model.g_i),
                             max(model.g_i), max(abs(q) for q in model.g_q), len(used),
                             mean_i, mean_q))
    w_limit = int(margin * 8191)
    g_limit = int(margin * 32767)
    lines.append("peaks over the run: |w| %d, |h| %d (limit %d), table I %d..%d, |Q| %d (limit %d)"
                 % (extremes["w"], extremes["h"], w_limit, extremes["g_low"], extremes["g_high"],
                    extremes["g_q"], g_limit))
    passed = (extremes["w"] <= w_limit and extremes["h"] <= w_limit
              and extremes["g_high"] <= g_limit and extremes["g_low"] >= -g_limit
              and extremes["g_q"] <= g_limit and bench.erle() >= 20.0)
    return passed, lines


# SPECIFICATION FORMULAS

def check_formulas(taps_list=(8, 13, 16, 20), cycles=3000, steps=(6, 0, 6),
                   freeze=(1500, 1700), delay=5, model_class=EchoModel):
    lines = []
    passed = True
    for taps in taps_list:
        records = {}
        events = []

        def collect(record):
            if record["kind"] == "cycle":
                records[record["cycle"]] = record
            else:
                events.append(record)

        model = model_class(taps, trace=collect)
        stimulus = Stimulus(seed=15, delay=delay)
        w_history = {}
        h_history = {}
        for cycle in range(cycles):
            if cycle == 300:
                model.write_register(DELAY, delay)
                model.write_register(STEP, step_word(steps))
            if cycle == freeze[0]:
                model.write_register(CONTROL, 1)
            if cycle == freeze[1]:
                model.write_register(CONTROL, 0)
            w_history[cycle] = [model.w(k) for k in range(taps)]
            h_history[cycle] = [model.h(j) for j in range(4)]
            model.step(*stimulus.next())

        lanes = model.lanes
        x = {c: r["x"] for c, r in records.items()}
        xd = {c + 17: r["xd"] for c, r in records.items()}
        u = {c + 15: r["u"] for c, r in records.items()}
        mag = {c + 9: r["mag"] for c, r in records.items()}
        v = {c + 3: r["v"] for c, r in records.items()}
        ee = {c: r["ee"] for c, r in records.items()}
        errors = {}

        def fail(name):
            errors[name] = errors.get(name, 0) + 1

        def product(a, b):
            return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]

        for s in range(300, cycles):
            total = [0, 0]
            for k in range(taps):
                term = product(w_history[s - 2 - k][k], v.get(s - k, (0, 0)))
                total[0] += term[0]
                total[1] += term[1]
            if tuple(total) != records[s]["S"]:
                fail("S")
            period = s - (s & 3)
            for lane in range(lanes):
                if records[s]["anchors"][lane] != v.get(period - 2 - 4 * lane, (0, 0)):
                    fail("anchor")
        for m in range(400, cycles - 20):
            if xd[m] != x.get(m - 19 - delay, (0, 0)):
                fail("xd")
            total = [0, 0]
            for j in range(4):
                term = product(h_history[m - 17][j], xd[m - j])
                total[0] += term[0]
                total[1] += term[1]
            expected = (saturate(round_shift(total[0], 9), 15),
                        saturate(round_shift(total[1], 9), 15))
            if expected != u[m]:
                fail("u")
        applied = 0
        for record in events:
            if record["kind"] == "d":
                p = record["p"]
                if record["cycle"] != p + 4 * lanes + 4:
                    fail("tp")
                if p < 300 or not record["apply"]:
                    continue
                applied += 1
                total = [0, 0]
                for k in range(taps):
                    wi, wq = w_history[p + 2 + k][k]
                    term = product((wi, -wq), ee[p + k])
                    total[0] += term[0]
                    total[1] += term[1]
                expected = (saturate(round_shift(total[0], 13), 16),
                            saturate(round_shift(total[1], 13), 16))
                if expected != record["d"]:
                    fail("d")
                if record["u"] != u[p] or record["k"] != mag[p] >> 5:
                    fail("u(p) or mag(p)")
            elif record["kind"] == "h":
                i = 3 - record["j"]
                if record["xd"] != xd[record["p"] - 3 + i]:
                    fail("xd(p - j)")
                if record["cycle"] != record["p"] + 4 * lanes + 15 + i:
                    fail("h cycle")
        lines.append("OUT_TAPS %d: %d cycles, %d applied anchors, mismatches %s" % (
            taps, cycles, applied, errors or "none"))
        if errors or applied == 0:
            passed = False
    return passed, lines


# REGISTERS

def check_registers(model_class=EchoModel):
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: %s, expected %s" % (name, got, wanted))

    for taps in (8, 16, 20):
        model = model_class(taps)
        expect("ID", model.read_register(0x000), (0x5EC10300 | taps, "OKAY"))
        expect("CONTROL", model.read_register(0x004), (0, "OKAY"))
        expect("DELAY", model.read_register(0x00C), (0, "OKAY"))
        expect("STEP", model.read_register(0x010), (0x00060006, "OKAY"))
        expect("H0", model.read_register(0x100), (0x00001000, "OKAY"))
        expect("H3", model.read_register(0x10C), (0, "OKAY"))
        expect("last W", model.read_register(0x200 + 4 * (taps - 1)), (0, "OKAY"))
        expect("W beyond OUT_TAPS", model.read_register(0x200 + 4 * taps), (0, "SLVERR"))
        expect("G0", model.read_register(0x800), (0x00004000, "OKAY"))
        expect("G511", model.read_register(0xFFC), (0x00004000, "OKAY"))
        expect("CLIP_COUNT", model.read_register(0x014), (0, "OKAY"))
        expect("unmapped read", model.read_register(0x018), (0, "SLVERR"))
        expect("STATUS in memory_init", model.read_register(0x008), (0, "OKAY"))

    model = model_class(16)
    expect("write ID", model.write_register(0x000, 0xFFFFFFFF), "SLVERR")
    expect("write STATUS", model.write_register(0x008, 3), "SLVERR")
    expect("write H1", model.write_register(0x104, 0x1234), "SLVERR")
    expect("write G7", model.write_register(0x81C, 0), "SLVERR")
    expect("write unmapped", model.write_register(0x020, 1), "SLVERR")
    expect("write unmapped 0x018", model.write_register(0x018, 1), "SLVERR")
    expect("write CLIP_COUNT", model.write_register(0x014, 0), "OKAY")
    expect("write CLIP_COUNT without bytes 0 and 1", model.write_register(0x014, 0, strobe=0xC), "OKAY")
    expect("H1 after write", model.read_register(0x104), (0, "OKAY"))
    expect("G7 after write", model.read_register(0x81C), (0x00004000, "OKAY"))
    expect("write STEP", model.write_register(0x010, 0xFFFFFFFF), "OKAY")
    expect("STEP reserved bits", model.read_register(0x010), (0x000F0F0F, "OKAY"))
    model.write_register(0x012, 0x00000300, strobe=0x2)
    expect("STEP byte 1 alone", model.read_register(0x010), (0x000F030F, "OKAY"))
    model.write_register(0x00C, 0x12345678, strobe=0xE)
    expect("DELAY without byte 0", model.read_register(0x00C), (0, "OKAY"))
    model.write_register(0x00F, 0x000000AB)
    expect("DELAY with address bits 1:0 set", model.read_register(0x00C), (0xAB, "OKAY"))
    model.write_register(0x004, 0xFFFFFFFF)
    expect("CONTROL", model.read_register(0x004), (1, "OKAY"))

    # STATUS: init_done from cycle 256, frozen from the period sampled after the write
    model = model_class(16)
    for _ in range(256):
        model.step(0, 0, 0, 0, 0, 0)
    expect("STATUS at 256", model.status(), 1)
    model.write_register(0x004, 1)
    seen = []
    for _ in range(8):
        seen.append(model.status())
        model.step(0, 0, 0, 0, 0, 0)
    expect("STATUS from 256 with freeze written in 256", seen, [1, 1, 1, 1, 3, 3, 3, 3])

    lines = failures or ["reset values, responses, strobes and STATUS as in the interface"]
    return not failures, lines


# CLIP COUNT

class Negated:
    """Receive samples negated from cycle first on, so that a settled estimate clips."""

    def __init__(self, stimulus, first, invalid_every=0):
        self.stimulus = stimulus
        self.first = first
        self.invalid_every = invalid_every
        self.cycle = 0

    def next(self):
        tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q = self.stimulus.next()
        c = self.cycle
        self.cycle += 1
        if c >= self.first:
            rx_i = clamp12(-rx_i)
            rx_q = clamp12(-rx_q)
            if self.invalid_every and c % self.invalid_every == 0:
                rx_valid = 0
        return tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q


def clip_run(cycles, stimulus, writes, freeze_at, taps):
    """Clip flags from the trace's subtraction, and CLIP_COUNT and STATUS bit 2 read before each cycle."""
    subtraction = {}

    def collect(record):
        if record["kind"] == "cycle":
            subtraction[record["cycle"]] = (record["S"], record["r"])

    model = EchoModel(taps, trace=collect)
    rx_valid = []
    counts = []
    flags = []
    responses = []
    for cycle in range(cycles):
        if cycle == 300:
            model.write_register(STEP, step_word(STEPS))
        if cycle == freeze_at:
            model.write_register(CONTROL, 1)
        for value, strobe in writes.get(cycle, ()):
            responses.append(model.write_register(CLIP_COUNT, value, strobe))
        counts.append(model.read_register(CLIP_COUNT)[0])
        flags.append(model.read_register(STATUS)[0] >> 2 & 1)
        inputs = stimulus.next()
        rx_valid.append(inputs[3])
        model.step(*inputs)

    # clip(c): out_valid in c, which is rx_valid of c - 2, and the subtraction
    # of c - 1 outside 14 bits
    clip = [0] * cycles
    for c in range(2, cycles):
        (s_i, s_q), (r_i, r_q) = subtraction[c - 1]
        if c - 1 < 256 or not rx_valid[c - 2]:
            continue
        raw = (4 * r_i - round_shift(s_i, 13), 4 * r_q - round_shift(s_q, 13))
        clip[c] = any(not -8192 <= part <= 8191 for part in raw)
    return clip, counts, flags, responses, model


def check_clip(cycles=14000, seed=16, first=7000, hold_cycles=70000, taps=16):
    lines = []
    failures = []

    def stimulus():
        return Negated(Stimulus(seed=seed, full_scale=True), first, invalid_every=5)

    # The clip flags do not depend on clears, so a first run picks the clears.
    clip, counts, _, _, _ = clip_run(cycles, stimulus(), {}, first - 100, taps)
    lines.append("%d clipped samples in %d cycles, %d of them after the receive stream is negated"
                 % (sum(clip), cycles, sum(clip[first:])))
    if sum(clip[first:]) < (cycles - first) // 2:
        failures.append("the negated stream clips too rarely")

    # A write held from cycle w clears in cycle w - 1, so the sample of w - 1
    # is counted after the clear.
    wanted = {"clipped in the clear's cycle": lambda w: clip[w - 1] == 1,
              "clipped only the cycle before": lambda w: clip[w - 1] == 0 and clip[w - 2] == 1,
              "no clip around the clear": lambda w: clip[w - 1] == 0 and clip[w - 2] == 0}
    writes = {}
    expected_clear = {}
    w = first + 200
    for name, test in wanted.items():
        for strobe, value in ((0x1, 0), (0x2, 0xFFFFFFFF), (0xF, 0x1234)):
            while not test(w):
                w += 1
            writes[w] = [(value, strobe)]
            expected_clear[w] = name
            w += 60
    for strobe in (0x0, 0x4, 0x8, 0xC):
        writes[w] = [(0, strobe)]
        w += 60
    assert w < cycles

    clip, counts, flags, responses, model = clip_run(cycles, stimulus(), writes, first - 100, taps)
    expected = 0
    expected_flag = 0
    wrong = 0
    wrong_flag = 0
    for c in range(cycles):
        if c in writes and writes[c][0][1] & 0x3:
            expected = clip[c - 1]
            expected_flag = clip[c - 1]
        if counts[c] != expected:
            wrong += 1
            if wrong <= 4:
                failures.append("cycle %d: CLIP_COUNT %d, expected %d" % (c, counts[c], expected))
        if flags[c] != expected_flag:
            wrong_flag += 1
            if wrong_flag <= 4:
                failures.append("cycle %d: STATUS clipped %d, expected %d" % (c, flags[c], expected_flag))
        expected = min(0xFFFF, expected + clip[c])
        expected_flag |= clip[c]
    after = {name: sorted(set(counts[w] for w in writes if expected_clear.get(w) == name))
             for name in wanted}
    lines.append("count right after the clear: " + ", ".join(
        "%s %s" % item for item in after.items()))
    if after != {"clipped in the clear's cycle": [1], "clipped only the cycle before": [0],
                 "no clip around the clear": [0]}:
        failures.append("count after the clear is not clip of the clear's cycle")
    flag_after = {name: sorted(set((flags[w - 1], flags[w]) for w in writes if expected_clear.get(w) == name))
                  for name in wanted}
    lines.append("STATUS clipped before and after the clear: " + ", ".join(
        "%s %s" % item for item in flag_after.items()))
    if flag_after != {"clipped in the clear's cycle": [(1, 1)], "clipped only the cycle before": [(1, 0)],
                      "no clip around the clear": [(1, 0)]}:
        failures.append("clipped flag after the clear is not clip of the clear's cycle")
    if set(responses) != {"OKAY"}:
        failures.append("CLIP_COUNT writes answered %s" % sorted(set(responses)))
    kept = [counts[w] - counts[w - 1] - clip[w - 1] for w in writes if not writes[w][0][1] & 0x3]
    kept_flags = [(flags[w - 1], flags[w]) for w in writes if not writes[w][0][1] & 0x3]
    lines.append("writes strobing neither byte 0 nor byte 1: count changes %s, flag before and after %s"
                 % (kept, kept_flags))
    if any(kept):
        failures.append("a write without byte 0 or 1 changed the count")
    if any(flag != (1, 1) for flag in kept_flags):
        failures.append("a write without byte 0 or 1 cleared the clipped flag, or it was not set before")

    # The flag is set exactly while the count is not zero.
    apart = [c for c in range(cycles) if flags[c] != (counts[c] != 0)]
    lines.append("cycles where the flag and a nonzero count disagree: %d" % len(apart))
    if apart:
        failures.append("flag and count disagree from cycle %d" % apart[0])

    # Core reset
    before = model.status()
    model.reset()
    if model.read_register(CLIP_COUNT) != (0, "OKAY"):
        failures.append("core reset leaves the count at %d" % model.read_register(CLIP_COUNT)[0])
    if not before & 4 or model.status() & 4:
        failures.append("STATUS clipped %d before the core reset and %d after it, expected 1 and 0"
                        % (before >> 2 & 1, model.status() >> 2 & 1))

    # Hold at 0xFFFF, over a run that clips in nearly every cycle, then a clear
    clear_at = hold_cycles - 200
    clip, counts, flags, _, _ = clip_run(hold_cycles, Negated(Stimulus(seed=seed, full_scale=True), first),
                                         {clear_at: [(0, 0x1)]}, first - 100, taps)
    full = counts.index(0xFFFF) if 0xFFFF in counts else None
    lines.append("count reaches 0xFFFF in cycle %s with %d clipped samples, holds %s, "
                 "clear at 0xFFFF gives %d" % (
                     full, sum(clip[:full]) if full else sum(clip),
                     full is not None and set(counts[full:clear_at]) == {0xFFFF},
                     counts[clear_at]))
    if (full is None or sum(clip[:full]) != 0xFFFF or set(counts[full:clear_at]) != {0xFFFF}
            or counts[clear_at] != clip[clear_at - 1]
            or counts[-1] != clip[clear_at - 1] + sum(clip[clear_at:-1])):
        failures.append("count does not stop at 0xFFFF or does not clear there")
    held = set(flags[full:clear_at]) if full is not None else set()
    lines.append("STATUS clipped at the hold %s, after the clear at 0xFFFF %d with %d clipped in its cycle"
                 % (sorted(held), flags[clear_at], clip[clear_at - 1]))
    if held != {1} or flags[clear_at] != clip[clear_at - 1] or flags[-1] != (counts[-1] != 0):
        failures.append("clipped flag not held at 0xFFFF or not cleared there")

    return not failures, failures + lines


CHECKS = {
    "registers": check_registers,
    "adaptation": check_adaptation,
    "table_end": check_table_end,
    "freeze": check_freeze,
    "drift": check_drift,
    "formulas": check_formulas,
    "clip": check_clip,
}


def run_check(item):
    name, options = item
    started = time.time()
    try:
        passed, lines = CHECKS[name](**options)
    except Exception as error:
        passed, lines = False, ["stopped: %r" % error]
    return name, passed, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--drift-cycles", type=int, default=3000000,
                        help="length of the drift run (default 3000000)")
    parser.add_argument("--only", nargs="+", choices=sorted(CHECKS), help="run these checks only")
    parser.add_argument("--jobs", type=int, default=4, help="parallel processes, at most 8 (default 4)")
    parser.add_argument("--taps", type=int, default=16, choices=range(8, 21), metavar="8..20",
                        help="output FIR taps of the model in the runs of one size (default 16)")
    args = parser.parse_args()

    # registers and formulas cover several sizes of their own
    names = args.only or list(CHECKS)
    items = [(name, {} if name in ("registers", "formulas") else {"taps": args.taps}) for name in names]
    for name, options in items:
        if name == "drift":
            options["cycles"] = args.drift_cycles
    items.sort(key=lambda item: item[0] != "drift")
    failed = []
    with Pool(max(1, min(8, args.jobs, len(items)))) as pool:
        for name, passed, lines, seconds in pool.imap_unordered(run_check, items):
            print("%s %s (%.0f s)" % ("PASS" if passed else "FAIL", name, seconds))
            for line in lines:
                print("    " + line)
            sys.stdout.flush()
            if not passed:
                failed.append(name)
    if failed:
        print("failed: " + " ".join(failed))
        return 1
    print("all %d checks passed at %d taps" % (len(names), args.taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
