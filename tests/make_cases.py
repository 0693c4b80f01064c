#!/usr/bin/env python3
import argparse
import copy
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from echo_model import EchoModel, round_shift, toward  # noqa: E402

COMMAND = "python3 tests/make_cases.py"
OUT_TAPS = 8
INIT_CYCLES = 256
MIN_RESET_SLOTS = 8  # four s_axi_aclk periods
SPACING = 16  # slots between transfers that keeps the slave idle

# REGISTER MAP
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
DELAY = 0x00C
STEP = 0x010
CLIP_COUNT = 0x014
H_BASE = 0x100
W_BASE = 0x200
G_BASE = 0x800
STEP_RESET = 0x00060006

OKAY = 0
SLVERR = 2
RESPONSE = {"OKAY": OKAY, "SLVERR": SLVERR, OKAY: OKAY, SLVERR: SLVERR}

# SLOT WORD FIELDS
FLAG_CHECK_OUT = 52
FLAG_CHECK_AXI = 53
FLAG_AXI_CLOSED = 54
FLAG_WINDOW = 55
FLAG_TX_MARK = 56
FLAG_RX_MARK = 57
FLAG_EARLY = 58
FLAG_LATE = 59
SCAN_MODE = 60

MAGIC_SLOTS = 0x5EC1CA5E
MAGIC_OPS = 0x5EC1A71E


def twos(value, bits):
    return int(value) & ((1 << bits) - 1)


def step_word(sw, sg, sh):
    return sw | sg << 8 | sh << 16


class Op:
    def __init__(self, kind, slot, address, data=0, strobe=0xF):
        self.kind = kind
        self.slot = slot
        self.address = address
        self.data = data
        self.strobe = strobe
        self.handshake = 0
        self.response = OKAY
        self.rdata = 0
        self.alt_response = OKAY
        self.alt_rdata = 0
        self.alt = False
        self.tolerant = False
        self.w_lag = 0
        self.ready_lag = 0
        self.abort_hold = 0
        self.after_write = False
        self.unchecked = False
        self.b_timing = False
        self.link = None
        self.index = 0

    def word(self):
        fields = [
            (0, 24, self.slot),
            (24, 1, 1 if self.kind == "read" else 0),
            (25, 12, self.address),
            (37, 32, self.data),
            (69, 4, self.strobe),
            (73, 24, self.handshake),
            (97, 2, self.response),
            (99, 32, self.rdata),
            (131, 32, self.alt_rdata),
            (163, 2, self.alt_response),
            (165, 1, self.tolerant),
            (166, 8, self.w_lag),
            (174, 8, self.ready_lag),
            (182, 8, self.abort_hold),
            (190, 1, self.after_write),
            (191, 1, self.unchecked),
            (192, 1, self.b_timing),
            (193, 1, self.alt),
            (194, 1, self.link is not None),
            (195, 12, self.link.index if self.link is not None else 0),
        ]
        word = 0
        for low, bits, value in fields:
            value = int(value)
            assert 0 <= value < 1 << bits, (low, value)
            word |= value << low
        return word


class Channel:
    """Wiener-Hammerstein echo path from the transmit port to the receive port."""

    def __init__(self, input_fir=(1.0,), compression=0.1, rotation=0.2,
                 output_fir=(0.5,), gain=1.0, saturation=None):
        self.input_fir = np.array(input_fir, dtype=complex)
        self.saturation = saturation
        self.compression = compression
        self.rotation = rotation
        self.output_fir = np.array(output_fir, dtype=complex) * gain

    def apply(self, x):
        full_scale = 2048.0 * math.sqrt(2.0)
        z = np.convolve(x, self.input_fir)[:len(x)]
        level = (np.abs(z) / full_scale) ** 2
        z = z * (1.0 - self.compression * level) * np.exp(1j * self.rotation * level)
        if self.saturation is not None:
            z = z / np.sqrt(1.0 + (np.abs(z) / self.saturation) ** 2)
        return np.convolve(z, self.output_fir)[:len(x)]


class Case:
    def __init__(self, name, slots, seed):
        self.name = name
        self.n = slots
        self.rng = np.random.default_rng(seed)
        self.rst_n = np.zeros(slots, dtype=np.int64)
        self.aresetn = np.zeros(slots, dtype=np.int64)
        self.tx_valid = np.zeros(slots, dtype=np.int64)
        self.tx = np.zeros(slots, dtype=complex)
        self.rx_valid = np.zeros(slots, dtype=np.int64)
        self.rx = np.zeros(slots, dtype=complex)
        self.flags = np.zeros(slots, dtype=np.int64)
        self.expected = np.zeros((slots, 3), dtype=np.int64)
        self.ops = []
        self.events = {}
        self.echo_segments = []
        self.rx_garbage = np.zeros(slots, dtype=bool)
        self.scan_mode = np.zeros(slots, dtype=np.int64)
        self.tx_latency = 0
        self.rx_latency = 0
        self.residual_db = 0
        self.notes = []
        self.free = 0
        self.steered = []

    # RESETS

    def reset_core(self, start, length):
        assert length >= MIN_RESET_SLOTS
        self.rst_n[start:start + length] = 0
        self.rst_n[start + length:] = 1

    def reset_axi(self, start, length):
        assert length >= MIN_RESET_SLOTS and start % 2 == 0 and length % 2 == 0
        self.aresetn[start:start + length] = 0
        self.aresetn[start + length:] = 1

    def release(self, slot):
        self.rst_n[slot:] = 1
        self.aresetn[slot:] = 1

    def scan(self, first, last):
        self.scan_mode[first:last] = 1

    def epochs(self):
        """Cycle-0 slot and last stepped slot of every core epoch."""
        # In scan mode rst_n reaches the core without the synchronizer, so
        # the core stops in the slot that drives it low and cycle 0 is the
        # slot that drives it high.
        result = []
        low = None
        for t in range(self.n):
            scan = self.scan_mode[t] == 1
            if self.rst_n[t] == 0 and (t == 0 or self.rst_n[t - 1] == 1):
                low = t
                if result and result[-1][1] is None:
                    result[-1][1] = t - 1 if scan else t + 2
            if t > 0 and self.rst_n[t] == 1 and self.rst_n[t - 1] == 0:
                result.append([t if scan else t + 3, None, low])
        if result and result[-1][1] is None:
            result[-1][1] = self.n - 2
        return result

    def check_scan_edges(self):
        # Scan mode may change only while both resets are steady, and a reset
        # may change only while scan mode is steady.
        def edges(signal):
            return np.flatnonzero(np.diff(signal)) + 1
        for t in edges(self.rst_n).tolist() + edges(self.aresetn).tolist():
            window = self.scan_mode[max(t - 8, 0):t + 8]
            assert window.min() == window.max(), f"{self.name}: scan_mode changes near a reset edge in slot {t}"
        for t in edges(self.scan_mode):
            assert self.rst_n[t - 8:t + 8].all() or not self.rst_n[t - 8:t + 8].any(), t
            assert self.aresetn[t - 8:t + 8].all() or not self.aresetn[t - 8:t + 8].any(), t

    def start(self, epoch):
        return self.epochs()[epoch][0]

    def slot(self, epoch, cycle):
        return self.start(epoch) + cycle

    # STIMULUS

    def gaussian(self, first, last, rms, valid=1.0):
        n = last - first
        x = self.rng.normal(0.0, rms, n) + 1j * self.rng.normal(0.0, rms, n)
        self.put_tx(first, x, valid)

    def constant_envelope(self, first, last, magnitude, valid=1.0):
        n = last - first
        x = magnitude * np.exp(2j * np.pi * self.rng.random(n))
        self.put_tx(first, x, valid)

    def full_scale(self, first, last, valid=1.0, rng=None):
        n = last - first
        corners = np.array([2047 + 2047j, -2048 + 2047j, 2047 - 2048j, -2048 - 2048j])
        self.put_tx(first, corners[(rng or self.rng).integers(0, 4, n)], valid)

    def put_tx(self, first, x, valid):
        x = np.clip(np.round(x.real), -2048, 2047) + 1j * np.clip(np.round(x.imag), -2048, 2047)
        n = len(x)
        self.tx[first:first + n] = x
        if valid >= 1.0:
            self.tx_valid[first:first + n] = 1
        else:
            self.tx_valid[first:first + n] = self.rng.random(n) < valid

    def receive(self, first, last, valid=1.0):
        n = last - first
        if valid >= 1.0:
            self.rx_valid[first:last] = 1
        else:
            self.rx_valid[first:last] = self.rng.random(n) < valid

    def echo(self, first, last, channel, delay, noise):
        self.echo_segments.append((first, last, channel, delay, noise))

    def build_rx(self):
        # The transmitter sends zero while tx_valid is low, and that is what echoes.
        sent = np.where(self.tx_valid == 1, self.tx, 0)
        for first, last, channel, delay, noise in self.echo_segments:
            y = channel.apply(sent)
            t = np.arange(first, last)
            source = t - delay
            echo = np.where(source >= 0, y[np.clip(source, 0, self.n - 1)], 0)
            echo = echo + self.rng.normal(0.0, noise, len(t)) + 1j * self.rng.normal(0.0, noise, len(t))
            self.rx[first:last] = echo

        # Invalid receive slots carry data that must pass to out_* unchanged.
        garbage = (self.rx_valid == 0) & self.rx_garbage
        count = int(garbage.sum())
        self.rx[garbage] = self.rng.integers(-2048, 2048, count) + 1j * self.rng.integers(-2048, 2048, count)
        self.rx = np.clip(np.round(self.rx.real), -2048, 2047) + 1j * np.clip(np.round(self.rx.imag), -2048, 2047)

    def flag(self, bit, first, last):
        self.flags[first:last] |= 1 << bit

    # EVENTS

    def at(self, epoch, cycle, action):
        self.events.setdefault((epoch, cycle), []).append(action)

    def write(self, epoch, cycle, address, value, strobe=0xF):
        """Write held from the first cycle at or after cycle that the AXI clock and earlier transfers allow."""
        start = self.start(epoch)
        slot = max(start + cycle - 9, self.free)
        slot += slot % 2
        op = Op("write", slot, address, value, strobe)
        op.handshake = slot + 4
        op.b_timing = True
        held = op.handshake - start + 5

        def apply(model, op=op):
            op.response = RESPONSE[model.write_register(op.address, op.data, op.strobe)]
        self.at(epoch, held, apply)
        self.ops.append(op)
        self.free = slot + SPACING
        return held

    def read(self, epoch, cycle, address, ready_lag=0):
        """Read whose handshake ends the first cycle at or after cycle that is allowed."""
        start = self.start(epoch)
        slot = max(start + cycle - 3, self.free)
        slot += slot % 2
        op = Op("read", slot, address)
        op.handshake = slot + 4
        op.ready_lag = ready_lag
        sample = op.handshake - start + 1
        if address & 0xFFC >= G_BASE:
            sample += sample % 2

        def apply(model, op=op):
            value, response = model.read_register(op.address)
            op.rdata = value
            op.response = RESPONSE[response]
        self.at(epoch, sample, apply)
        self.ops.append(op)
        self.free = slot + SPACING + 2 * ready_lag
        return op.handshake - start - 1

    def raw(self, kind, slot, address, data=0, strobe=0xF):
        assert slot % 2 == 0
        op = Op(kind, slot, address, data, strobe)
        self.ops.append(op)
        return op

    # MODEL RUN

    def run(self):
        self.build_rx()
        self.check_scan_edges()
        epochs = self.epochs()
        model = EchoModel(out_taps=OUT_TAPS)
        self.model = model
        self.checkpoints = {}
        first_zero = epochs[0][2] + 4
        self.flags[first_zero:] |= 1 << FLAG_CHECK_OUT
        stepping = {}
        for index, (start, last, low) in enumerate(epochs):
            for t in range(start, last + 1):
                stepping[t] = (index, t - start)
        for t in range(self.n):
            if t not in stepping:
                continue
            epoch, cycle = stepping[t]
            if cycle == 0:
                model.reset()
            assert model.cycle == cycle
            for action in self.events.pop((epoch, cycle), []):
                action(model)
            out = self.step_model(model, t)
            if t + 1 < self.n:
                self.expected[t + 1] = out
        assert not self.events, f"{self.name}: events outside every epoch {sorted(self.events)[:4]}"
        self.closed_edges(epochs)
        missed = [(epoch, cycle, want) for epoch, cycle, want, clipped in self.steered
                  if want in (True, "hidden") and not clipped or want is False and clipped]
        assert not missed, f"{self.name}: receive samples that do not clip as planned {missed[:4]}"

    def step_model(self, model, t):
        tx = self.tx[t]
        rx = self.rx[t]
        return model.step(int(self.tx_valid[t]), twos(tx.real, 12), twos(tx.imag, 12),
                          int(self.rx_valid[t]), twos(rx.real, 12), twos(rx.imag, 12))

    def closed_edges(self, epochs):
        # Edges at which no handshake may complete, by any reading of the
        # specification: one AXI cycle of margin is left at each end.
        for start, last, low in epochs:
            self.flags[low + 8:start + INIT_CYCLES + 2] |= 1 << FLAG_AXI_CLOSED
        t = 0
        while t < self.n:
            if self.aresetn[t] == 0:
                first = t
                while t < self.n and self.aresetn[t] == 0:
                    t += 1
                if self.scan_mode[first]:
                    self.flags[first + 4:t + 3] |= 1 << FLAG_AXI_CLOSED
                else:
                    self.flags[first + 8:t + 6] |= 1 << FLAG_AXI_CLOSED
            t += 1

    def checked_axi_from(self, slot):
        self.flags[slot:] |= 1 << FLAG_CHECK_AXI

    # FILES

    def write_files(self, directory):
        header = f"// Generated by {COMMAND}; do not edit.\n"
        words = []
        for t in range(self.n):
            tx = self.tx[t]
            rx = self.rx[t]
            valid, out_i, out_q = self.expected[t]
            word = (twos(rx.imag, 12)
                    | twos(rx.real, 12) << 12
                    | int(self.rx_valid[t]) << 24
                    | twos(tx.imag, 12) << 25
                    | twos(tx.real, 12) << 37
                    | int(self.tx_valid[t]) << 49
                    | int(self.rst_n[t]) << 50
                    | int(self.aresetn[t]) << 51
                    | int(self.flags[t])
                    | int(self.scan_mode[t]) << SCAN_MODE
                    | twos(out_q, 14) << 64
                    | twos(out_i, 14) << 78
                    | int(valid) << 92)
            words.append(word)
        first = (MAGIC_SLOTS << 64 | self.n << 40 | len(self.ops) << 24
                 | self.tx_latency << 16 | self.rx_latency << 8 | self.residual_db)
        with open(directory / f"{self.name}.cyc", "w") as handle:
            handle.write(header)
            handle.write(f"{first:024x}\n")
            handle.write("".join(f"{w:024x}\n" for w in words))
        ops = sorted(self.ops, key=lambda op: op.slot)
        for index, op in enumerate(ops):
            op.index = index
        with open(directory / f"{self.name}.axi", "w") as handle:
            handle.write(header)
            handle.write(f"{MAGIC_OPS << 224 | len(ops):064x}\n")
            handle.write("".join(f"{op.word():064x}\n" for op in ops))


# SHARED PIECES

def normal_start(case, length=12):
    case.reset_core(0, length)
    case.reset_axi(0, length)
    case.checked_axi_from(length + 8)


def traffic(case, first, last, channel, delay, rms=400.0, noise=1.5, tx_valid=1.0, rx_valid=1.0):
    first = max(first, 0)
    case.gaussian(first, last, rms, tx_valid)
    case.receive(first, last, rx_valid)
    case.echo(first, last, channel, delay, noise)


def quiet(case, first, last):
    # Transmit data is held invalid, so only the receive stream reaches out_*.
    n = last - first
    case.gaussian(first, last, 300.0, valid=0.0)
    case.tx_valid[first:last] = 0
    case.receive(first, last, 0.7)
    case.rx_garbage[first:last] = True
    case.echo(first, last, Channel(compression=0.0, rotation=0.0, output_fir=(0.0,)), 0, 300.0)
    assert n > 0


def residual_power(case, first, last):
    valid = case.expected[first:last, 0] == 1
    e = case.expected[first:last, 1:3][valid].astype(float)
    return float((e ** 2).sum(axis=1).mean())


def read_coefficients(case, epoch, cycle, gains=()):
    for k in range(OUT_TAPS):
        cycle = case.read(epoch, cycle, W_BASE + 4 * k)
    for j in range(4):
        cycle = case.read(epoch, cycle, H_BASE + 4 * j)
    for n in gains:
        cycle = case.read(epoch, cycle, G_BASE + 4 * n)
    return cycle


def model_value(case, op, epoch, cycle):
    def apply(model, op=op):
        value, response = model.read_register(op.address)
        op.rdata = value
        op.response = RESPONSE[response]
    case.at(epoch, cycle, apply)


def access_after_reset(case, slot, read_address, epoch, settle):
    """A read and a read-only write presented in the first AXI cycle after a reset ends."""
    slot += slot % 2
    read = case.raw("read", slot, read_address)
    model_value(case, read, epoch, settle)
    write = case.raw("write", slot, ID, 0xFFFFFFFF)
    write.response = SLVERR
    case.free = max(case.free, slot + 2 * SPACING)
    return read, write


def even(slot):
    return slot + slot % 2


# CLIPPED SAMPLES

def clips(r, y):
    return any(not -8192 <= 4 * part - estimate <= 8191 for part, estimate in zip(r, y))


def estimate(model, s):
    """Rounded estimate y(s), complete once the model has stepped cycle s - 2."""
    if s < INIT_CYCLES:
        return (0, 0)
    slot = s & 31
    return (round_shift(model.sum_i[slot], 13), round_shift(model.sum_q[slot], 13))


def exact_difference(y, part, difference):
    """Receive sample giving exactly difference in one part and a small one in the other, or None."""
    r = [max(-2048, min(2047, (estimate + 2) >> 2)) for estimate in y]
    if (difference + y[part]) % 4:
        return None
    r[part] = (difference + y[part]) // 4
    other = 1 - part
    if not -2048 <= r[part] <= 2047 or not -8192 <= 4 * r[other] - y[other] <= 8191:
        return None
    return tuple(r)


def boundary(case, epoch, first, last, target=None, search_end=None, placed=None):
    """Receive samples of cycles first to last - 1 that count no clip, but for one target.

    The target (part, difference) goes to the first cycle before search_end
    whose estimate allows the difference exactly, because 4 r steps by 4.
    Its clip cycle, part, difference and estimate are added to placed.
    """
    start = case.start(epoch)
    found = []
    for c in range(first, last):
        t = start + c

        # rx_valid is set here rather than before the run, so that the draw
        # of garbage for invalid slots stays as it was.
        def choose(model, t=t, c=c, s=c + 1):
            y = estimate(model, s)
            r = None
            if target is not None and not found and c < search_end:
                r = exact_difference(y, *target)
            if r is not None:
                case.rx_valid[t] = 1
                found.append(s + 1)
                want = not -8192 <= target[1] <= 8191
                placed.append((s + 1, target[0], target[1], y[target[0]]))
            elif case.rx_valid[t]:
                r = receive_for(y, False, (int(case.rx[t].real), int(case.rx[t].imag)))
                want = False
            else:
                return
            case.rx[t] = complex(*r)
            case.steered.append((epoch, s + 1, want, clips(r, y)))
        case.at(epoch, c, choose)


def receive_for(y, clip, r):
    """Receive sample near r whose subtraction from the rounded estimate y clips or not."""
    r = list(r)
    for n in range(2):
        if clip and y[n] > 0:
            r[n] = -2048
        elif clip and y[n] < -3:
            r[n] = 2047
        elif not clip and not -8192 <= 4 * r[n] - y[n] <= 8191:
            r[n] = max(-2048, min(2047, (y[n] + 2) >> 2))
    return tuple(r)


def steer(case, epoch, first, last, wanted):
    """Receive samples of cycles first to last - 1, chosen from the model's estimate.

    wanted(c) says what clip(c) must be, two cycles after the sample: True or
    False, "hidden" for a clipping sample with rx_valid low, "try" for a clip
    where the estimate allows one, None to leave the sample alone.
    """
    start = case.start(epoch)
    for c in range(first, last):
        want = wanted(c + 2)
        if want is None:
            continue
        t = start + c
        case.rx_valid[t] = 0 if want == "hidden" else 1

        def choose(model, t=t, s=c + 1, want=want):
            y = estimate(model, s)
            r = receive_for(y, want is not False, (int(case.rx[t].real), int(case.rx[t].imag)))
            case.rx[t] = complex(*r)
            case.steered.append((epoch, s + 1, want, clips(r, y)))
        case.at(epoch, c, choose)


def clip_pattern(first, last, hidden=0.0, idle=0.0, want="try"):
    """Clip targets for cycles first to last - 1, with some samples hidden or left unclipped."""
    draw = np.random.default_rng(first).random(last - first)
    plan = {}
    for c, value in zip(range(first, last), draw):
        plan[c] = "hidden" if value < hidden else False if value < hidden + idle else want
    return plan


def stale_estimate(case, epoch, sample):
    """Full-scale receive samples in the first cycles after a core reset.

    The output FIR's partial sums are not reset, so sums from before the
    reset can still reach the subtractor in these cycles, and a sample of
    either sign clips against them. The model's estimate is zero there and
    these samples must not count.
    """
    start = case.start(epoch)
    case.rx_valid[start:start + 6] = 1

    def replace(model):
        case.rx[start:start + 6] = sample
    case.at(epoch, 0, replace)


def first_accept(start, reset_end=None):
    """Handshake edge of a transfer held from before, at the first edge the slave accepts.

    After a core reset the slave takes it at the first s_axi_aclk edge of a
    cycle from 256 on. After an AXI reset that ends in slot reset_end, the
    two synchronizer stages release the slave two edges later, and it
    accepts at the third.
    """
    if reset_end is None:
        seen = start + INIT_CYCLES + 1
        return seen + seen % 2 + 2
    return reset_end + 8


def clip_access(case, slot, epoch, handshake, read_first=False, address=CLIP_COUNT):
    """Read of CLIP_COUNT, or of address, and a clear presented together, with their handshakes known.

    Presented at one edge, the clear goes first and the read follows after its
    response, six edges later. With read_first the clear is presented after
    the read's handshake and follows it in the same way.
    """
    start = case.start(epoch)
    read = case.raw("read", slot, address)
    write = case.raw("write", slot, CLIP_COUNT, 0x0000FFFF, 0x3)
    if read_first:
        read.handshake = handshake
        write.slot = handshake + 2
        write.handshake = handshake + 12
    else:
        write.handshake = handshake
        read.handshake = handshake + 12
        read.after_write = True
    write.b_timing = True
    model_value(case, read, epoch, read.handshake - start + 1)
    case.at(epoch, write.handshake - start + 5,
            lambda model: model.write_register(CLIP_COUNT, write.data, write.strobe))
    case.free = max(case.free, max(read.handshake, write.handshake) + SPACING)
    return max(read.handshake, write.handshake) - start


MILD = Channel(compression=0.12, rotation=0.25,
               output_fir=(0.5, 0.2 - 0.1j, -0.12j, 0.06, 0.03 + 0.02j, -0.02))


# A second reflection as strong as the first, reaching the canceller's taps 8
# to 15 at a delay of 20, so that a block with 8 taps leaves it uncancelled.
LONG = Channel(compression=0.12, rotation=0.25,
               output_fir=(0.5, 0.2 - 0.1j, -0.12j, 0.06, 0.03 + 0.02j, -0.02, 0.0,
                           0.45 - 0.1j, 0.25j, -0.2 + 0.1j, 0.15, 0.1 - 0.08j, -0.06j, 0.05, -0.03))


# A saturating amplifier between the two filters, so that the output FIR
# alone cannot absorb the input FIR.
BENT = Channel(input_fir=(0.8, 0.3 + 0.2j, -0.18j, 0.1), compression=0.0, rotation=0.7,
               output_fir=(1.0, 0.2j, -0.1), saturation=700.0)


# CASES

def case_workload():
    case = Case("workload", 24000, 11)
    normal_start(case)
    start = case.start(0)
    traffic(case, start - 40, case.n, MILD if OUT_TAPS <= 8 else LONG, 20)

    case.flag(FLAG_WINDOW, start + 4000, case.n - 10)
    early = (start + 300, start + 1300)
    late = (case.n - 3000, case.n - 10)
    case.flag(FLAG_EARLY, *early)
    case.flag(FLAG_LATE, *late)
    read_coefficients(case, 0, case.n - start - 700)
    case.run()

    reduction = 10 * math.log10(residual_power(case, *early) / residual_power(case, *late))
    case.residual_db = 10
    case.notes.append(f"residual falls by {reduction:.1f} dB")
    assert reduction > case.residual_db + 6
    return case


def case_latency():
    case = Case("latency", 6600, 12)
    normal_start(case)
    start = case.start(0)
    train_end = start + 5000
    direct = Channel(compression=0.05, rotation=0.1, output_fir=(0.45, 0.15 - 0.1j, 0.05j))
    traffic(case, start - 40, train_end, direct, 19)
    case.write(0, train_end - start, CONTROL, 1)

    # Quiet ports, then one transmit impulse and one receive impulse.
    case.tx_valid[train_end:] = 1
    case.tx[train_end:] = 0
    impulse = train_end + 501
    case.tx[impulse] = 1200 - 700j
    case.flag(FLAG_TX_MARK, impulse, impulse + 1)
    case.tx_latency = 20
    rx_pulse = impulse + 200
    case.rx_valid[rx_pulse] = 1
    case.rx[rx_pulse] = 611 - 237j
    case.flag(FLAG_RX_MARK, rx_pulse, rx_pulse + 1)
    case.rx_latency = 2
    read_coefficients(case, 0, rx_pulse + 100 - start)
    case.run()

    # The first change at out_* must be the one that the figures count.
    assert not case.expected[impulse:impulse + 21, 1:3].any()
    assert case.expected[impulse + 21, 1:3].any()
    assert not case.expected[rx_pulse:rx_pulse + 2, 0].any() and case.expected[rx_pulse + 2, 0] == 1
    return case


def case_registers():
    case = Case("registers", 2900, 13)
    normal_start(case)
    start = case.start(0)
    traffic(case, start - 40, case.n, MILD, 20, tx_valid=0.7, rx_valid=0.6)
    case.rx_garbage[:] = True

    # Transfers presented during memory_init wait for init_done.
    early = case.raw("read", even(start + 20), STATUS)
    model_value(case, early, 0, 300)
    early_write = case.raw("write", even(start + 60), ID, 0x12345678)
    early_write.response = SLVERR
    case.free = start + 300

    c = 300
    for address in (ID, CONTROL, STATUS, DELAY, STEP, CLIP_COUNT, ID | 1, STEP | 3):
        c = case.read(0, c, address)
    c = read_coefficients(case, 0, c, gains=(0, 1, 2, 255, 256, 510, 511))

    # Unmapped reads, and writes to read-only or unmapped addresses.
    for address in (0x018, 0x01C, 0x0FC, 0x110, 0x1FC, W_BASE + 4 * OUT_TAPS, 0x7FC):
        c = case.read(0, c, address)
    for address in (ID, STATUS, H_BASE, H_BASE + 12, W_BASE, W_BASE + 60, G_BASE, 0xFFC,
                    0x018, W_BASE + 4 * OUT_TAPS, 0x7FC):
        c = case.write(0, c, address, 0xA5A5A5A5)
    c = case.read(0, c, ID)
    c = case.read(0, c, H_BASE)

    # Strobes, reserved bits and ignored address bits.
    for value, strobe in ((0x00070605, 0x1), (0x000A0B0C, 0x2), (0xFFFFFFFF, 0xC), (0x00000000, 0x0)):
        c = case.write(0, c, STEP, value, strobe)
        c = case.read(0, c, STEP)
    c = case.write(0, c, STEP, STEP_RESET)
    c = case.write(0, c, DELAY | 3, 0xFFFFFF03)
    c = case.read(0, c, DELAY | 1)
    c = case.write(0, c, DELAY, 0x00000007, strobe=0x0)
    c = case.read(0, c, DELAY)
    c = case.write(0, c, CONTROL, 0xFFFFFFFE)
    c = case.read(0, c, CONTROL)
    c = case.write(0, c, DELAY, 0)

    # Write and read presented together: the write goes first.
    for address, value in ((DELAY, 0x2C), (STEP, 0x00090807), (CONTROL, 1), (CONTROL, 0), (DELAY, 0)):
        slot = even(max(case.start(0) + c, case.free))
        write = case.raw("write", slot, address, value)
        write.handshake = slot + 4
        write.b_timing = True
        held = write.handshake - start + 5
        read = case.raw("read", slot, address)
        read.after_write = True

        def apply(model, write=write, read=read):
            write.response = RESPONSE[model.write_register(write.address, write.data, write.strobe)]
            value, response = model.read_register(read.address)
            read.rdata = value
            read.response = RESPONSE[response]
        case.at(0, held, apply)
        case.free = slot + 2 * SPACING
        c = held + 30

    # Back-to-back reads, each response held for a while.
    slot = even(max(case.start(0) + c, case.free))
    for lag, address in enumerate((ID, DELAY, STEP, G_BASE + 4 * 450, CONTROL)):
        op = case.raw("read", slot, address)
        op.ready_lag = 3 * lag
        model_value(case, op, 0, slot - start + 150)
    case.free = slot + 200

    # Write address first, data five AXI cycles later, response held.
    slot = even(case.free)
    write = case.raw("write", slot, DELAY, 0x11)
    write.w_lag = 5
    write.ready_lag = 3
    write.handshake = slot + 10 + 4
    write.b_timing = True
    case.at(0, write.handshake - start + 5,
            lambda model, op=write: setattr(op, "response", RESPONSE[model.write_register(op.address, op.data)]))
    case.free = write.handshake + SPACING + 8
    c = case.read(0, 0, DELAY)
    c = case.write(0, c, DELAY, 0)

    # CLIP COUNT
    # Receive samples are chosen from the estimate, so that each cancelled
    # sample clips or not as planned. Some clipping samples have rx_valid low
    # and must not count.
    plan = {}
    first = c
    count_end = c + 140
    plan.update(clip_pattern(c, count_end, hidden=0.15, idle=0.25, want=True))
    while c < count_end - 20:
        c = case.read(0, c + 4, CLIP_COUNT)

    # A clear meeting a sample clipped in its own cycle c + 5, in c + 4 only,
    # in both and in neither. No sample clips until the read, so the count
    # read is what the clear left.
    for at_4, at_5, value, strobe in ((False, True, 0x00000000, 0x1), (True, False, 0xFFFFFFFF, 0x2),
                                      (True, True, 0x00000000, 0xF), (False, False, 0x5A5A5A5A, 0x3)):
        held = case.write(0, c, CLIP_COUNT, value, strobe)
        plan.update({x: True for x in range(c + 4, held - 2)})
        plan[held - 2] = at_4
        plan[held - 1] = at_5
        c = case.read(0, held, CLIP_COUNT)
        plan.update({x: False for x in range(held, c + 4)})

    # Writes strobing neither byte 0 nor byte 1 leave it counting, and bits
    # 1:0 of the address are ignored.
    counting = c
    for address, value, strobe in ((CLIP_COUNT, 0, 0x4), (CLIP_COUNT, 0xFFFFFFFF, 0x8),
                                   (CLIP_COUNT | 2, 0, 0xC), (CLIP_COUNT, 0, 0x0), (CLIP_COUNT | 3, 0, 0x1)):
        held = case.write(0, c, address, value, strobe)
        c = case.read(0, held, CLIP_COUNT | 1)

    # Clear and read presented at one edge: the read follows the clear's
    # response and counts from the clear.
    slot = even(max(start + c, case.free))
    c = clip_access(case, slot, 0, slot + 4)
    plan.update(clip_pattern(counting, c + 4, hidden=0.1, idle=0.2, want=True))
    steer(case, 0, first - 2, c + 2, plan.get)

    # Samples at the limits of the 14-bit range and one step outside, in I
    # and in Q apart, each followed by a read. After the clear only these
    # can count, so the reads step 0, 0, 1, 1 and so on.
    c += 2
    cleared = case.write(0, c, CLIP_COUNT, 0, 0x3)
    boundary(case, 0, c, cleared)
    c = cleared
    placed = []
    edge_reads = []
    for part in (0, 1):
        for difference in (8191, 8192, -8192, -8193):
            search_end = c + 40
            read = case.read(0, search_end + 2, CLIP_COUNT)
            boundary(case, 0, c, read, (part, difference), search_end, placed)
            edge_reads.append(case.ops[-1])
            c = read
    assert start + c < case.n - 100
    case.run()
    assert case.model.table(450) == (16384, 0)

    assert len(placed) == 8, placed
    assert [op.rdata for op in edge_reads] == [0, 1, 1, 2, 2, 3, 3, 4], [op.rdata for op in edge_reads]
    for (cycle, part, difference, y), op in zip(placed, edge_reads):
        case.notes.append(f"{'IQ'[part]} {difference:+d} at cycle {cycle} (y {y}), read {op.rdata}"
                          f" at cycle {op.handshake - start + 1}")
    return case


def sweep_epoch(case):
    return len(case.epochs()) - 1


def in_flight(model):
    return bool(model.updates) or any(job.apply for job in model.d_pending.values())


def moved(h):
    return sum(abs(i - (4096 if j == 0 else 0)) + abs(q) for j, (i, q) in enumerate(h))


def case_reset_core():
    case = Case("reset_core", 35600, 14)
    normal_start(case)
    start = case.start(0)
    held = {}

    def hold_h(name, busy):
        def check(model):
            assert in_flight(model) == busy, (name, busy)
            held[name] = [model.h(j) for j in range(4)]
        return check

    # Core reset alone in mid-traffic, with the clip count running. The first
    # transfer accepted after it reads CLIP_COUNT, then comes a read and a
    # read-only write, and a clear and a read once samples clip again.
    low = start + 2600
    case.reset_core(low, MIN_RESET_SLOTS)
    traffic(case, start - 40, low + MIN_RESET_SLOTS, MILD, 20)
    case.write(0, 300, STEP, step_word(7, 7, 7))
    case.write(0, 340, DELAY, 0)
    c = read_coefficients(case, 0, 2000)
    case.read(0, c + 150, CLIP_COUNT)

    # The last samples before the reset clip, and must not count after it.
    last = case.epochs()[0][1] - start
    plan = clip_pattern(2252, last + 3, idle=0.2)
    plan.update({cycle: True for cycle in range(last - 2, last + 3)})
    steer(case, 0, 2250, last + 1, plan.get)

    read = case.raw("read", even(low + MIN_RESET_SLOTS), CLIP_COUNT)
    read.handshake = first_accept(case.start(1))
    model_value(case, read, 1, read.handshake - case.start(1) + 1)
    stale_estimate(case, 1, 2047 - 2048j)
    access_after_reset(case, read.handshake + 2, STEP, 1, 300)
    slot = even(case.start(1) + 340)
    c = clip_access(case, slot, 1, slot + 4)
    c = case.read(1, c + 40, CLIP_COUNT)
    steer(case, 1, 250, c + 4, clip_pattern(252, c + 6, idle=0.2).get)
    read_coefficients(case, 1, 1200)

    # H AWAY FROM THE IMPULSE AT A CORE RESET
    # A saturating path ahead of the output FIR moves h within a few thousand
    # cycles. The first reset lands while applied anchors are still updating
    # h, the second after a freeze has let every update finish.
    traffic(case, low + MIN_RESET_SLOTS, case.n, BENT, 20, rms=600.0)
    case.write(1, 600, STEP, step_word(6, 0, 5))
    case.reset_core(case.slot(1, 3000), MIN_RESET_SLOTS)
    case.at(1, 3002, hold_h("busy", True))
    assert read_coefficients(case, 1, 2700 - SPACING * (OUT_TAPS - 8)) < 2980

    read = case.raw("read", even(case.slot(1, 3000) + MIN_RESET_SLOTS), CLIP_COUNT)
    read.handshake = first_accept(case.start(2))
    model_value(case, read, 2, read.handshake - case.start(2) + 1)
    stale_estimate(case, 2, -2048 + 2047j)
    case.free = read.handshake + SPACING
    c = read_coefficients(case, 2, 300)
    case.write(2, c, STEP, step_word(6, 0, 5))
    frozen = case.write(2, 3000, CONTROL, 1)
    c = case.read(2, frozen + 8, STATUS)
    c = read_coefficients(case, 2, c)
    idle = c + 60
    case.reset_core(case.slot(2, idle), MIN_RESET_SLOTS)
    case.at(2, idle + 2, hold_h("idle", False))

    # Transmit traffic goes on after the reset so that a stale h shows at out_*.
    read_coefficients(case, 3, 300)
    traffic_end = case.slot(3, 1500)
    quiet(case, traffic_end, case.n)
    t = even(traffic_end + 100)

    # Reset in each cycle of a write, then read back the register. At the
    # negative offsets the write is held off until init_done.
    for offset in range(-4, 16):
        write = case.raw("write", t, DELAY, 0x50 + offset)
        write.tolerant = True
        case.reset_core(t + offset, MIN_RESET_SLOTS)
        epoch = sweep_epoch(case)
        case.free = 0
        read = case.raw("read", even(case.start(epoch) + 300), DELAY)
        read.alt = True
        read.alt_rdata = 0x50 + offset
        read.link = write
        model_value(case, read, epoch, 300)
        t = even(case.start(epoch) + 330)

    # Reset in each cycle of a configuration read.
    for offset in range(-4, 16):
        epoch = sweep_epoch(case)
        case.free = 0
        case.write(epoch, t - case.start(epoch) + 50, STEP, 0x00050607)
        slot = even(case.free)
        read = case.raw("read", slot, STEP)
        read.rdata = 0x00050607
        read.tolerant = True
        read.alt = True
        read.alt_rdata = STEP_RESET
        case.reset_core(slot + offset, MIN_RESET_SLOTS)
        t = even(case.start(sweep_epoch(case)) + 262)

    # Reset in each cycle of a table read, response taken at once and held.
    for lag, offsets in ((0, range(16)), (4, range(22))):
        for offset in offsets:
            read = case.raw("read", t, G_BASE + 4 * 77)
            read.ready_lag = lag
            read.rdata = 0x00004000
            read.tolerant = True
            read.alt = True
            read.alt_rdata = 0x00004000
            case.reset_core(t + offset, MIN_RESET_SLOTS)
            t = even(case.start(sweep_epoch(case)) + 262)

    # Write address alone across a core reset, data after init_done.
    write = case.raw("write", t, DELAY, 0x33)
    case.reset_core(t + 6, MIN_RESET_SLOTS)
    epoch = sweep_epoch(case)
    data_slot = even(case.start(epoch) + 300)
    write.w_lag = (data_slot - t) // 2
    write.handshake = data_slot + 4
    write.b_timing = True
    case.at(epoch, write.handshake - case.start(epoch) + 5,
            lambda model, op=write: setattr(op, "response", RESPONSE[model.write_register(op.address, op.data)]))
    case.free = write.handshake + SPACING
    c = case.read(epoch, 0, DELAY)
    c = case.write(epoch, c, STEP, 0x00060606)
    c = case.read(epoch, c, STEP)
    c = case.read(epoch, c, DELAY)
    assert case.start(epoch) + c < case.n - 50, case.start(epoch) + c
    case.run()

    for name in ("busy", "idle"):
        assert moved(held[name]) > 400, (name, held[name])
    case.notes.append(f"h at the busy reset {held['busy']}, at the idle reset {held['idle']}")
    return case


def case_reset_axi():
    case = Case("reset_axi", 4600, 15)
    normal_start(case)
    start = case.start(0)
    traffic_end = start + 3600
    traffic(case, start - 40, traffic_end, MILD, 20)
    quiet(case, traffic_end, case.n)
    case.write(0, 300, STEP, step_word(7, 7, 7))
    read_coefficients(case, 0, 900)

    # AXI reset alone in mid-traffic, with an access as it ends.
    low = even(start + 1500)
    case.reset_axi(low, MIN_RESET_SLOTS)
    access_after_reset(case, low + MIN_RESET_SLOTS, STEP, 0, 1600)
    read_coefficients(case, 0, 1700)

    # AXI reset alone with the clip count running, which it must neither clear
    # nor stop. A clear and a read are the first transfers accepted after it.
    c = case.read(0, 2000, CLIP_COUNT)
    low = even(start + 2100)
    case.reset_axi(low, MIN_RESET_SLOTS)
    end = low + MIN_RESET_SLOTS
    c = clip_access(case, end, 0, first_accept(start, end))
    steer(case, 0, 1900, c + 4, clip_pattern(1902, c + 6, idle=0.2).get)

    # AXI reset while a read is pending in mid-traffic. A read of CLIP_COUNT
    # is the first transfer accepted after it.
    slot = even(start + 2600)
    read = case.raw("read", slot, W_BASE + 4)
    read.unchecked = True
    read.abort_hold = 2
    case.reset_axi(slot + 2, MIN_RESET_SLOTS)
    end = slot + 2 + MIN_RESET_SLOTS
    read = case.raw("read", end, CLIP_COUNT)
    read.handshake = first_accept(start, end)
    model_value(case, read, 0, read.handshake - start + 1)
    steer(case, 0, 2500, read.handshake - start + 4, clip_pattern(2502, read.handshake - start + 6, idle=0.2).get)
    case.free = slot + 40
    c = read_coefficients(case, 0, 2700)

    # AXI reset in each AXI cycle of a clear. At offsets 0 and 1 the clear is
    # dropped and the count goes on, at 2 and 3 it acts.
    t = even(start + c + 20)
    first = t - start
    for offset in range(4):
        write = case.raw("write", t, CLIP_COUNT, 0, 0x1)
        write.unchecked = True
        write.abort_hold = 2
        case.reset_axi(t + 2 * offset, MIN_RESET_SLOTS)
        if offset >= 2:
            case.at(0, t + 4 - start + 5, lambda model: model.write_register(CLIP_COUNT, 0, 0x1))
        case.free = t + 2 * offset + MIN_RESET_SLOTS + 12
        c = case.read(0, 0, CLIP_COUNT)
        t = even(start + c + 20)
    steer(case, 0, first - 40, c + 4, clip_pattern(first - 38, c + 6, idle=0.2).get)
    assert t < traffic_end

    # AXI reset in each AXI cycle of a write. Its valids are still held when
    # the reset comes at offsets 0 and 1, so the write must be dropped.
    t = even(traffic_end + 40)
    for offset in range(6):
        value = 0x20 + offset
        write = case.raw("write", t, DELAY, value)
        write.unchecked = True
        write.abort_hold = 2
        case.reset_axi(t + 2 * offset, MIN_RESET_SLOTS)
        if offset >= 2:
            case.at(0, t + 4 - start + 5,
                    lambda model, value=value: model.write_register(DELAY, value))
        case.free = t + 2 * offset + MIN_RESET_SLOTS + 12
        c = case.read(0, 0, DELAY)
        t = even(start + c + 20)

    # AXI reset in each AXI cycle of a read.
    for offset in range(8):
        read = case.raw("read", t, G_BASE + 4 * 3)
        read.unchecked = True
        read.abort_hold = 2
        case.reset_axi(t + 2 * offset, MIN_RESET_SLOTS)
        case.free = t + 2 * offset + MIN_RESET_SLOTS + 12
        c = case.read(0, 0, W_BASE + 8)
        c = case.read(0, c, G_BASE + 4 * 3)
        t = even(start + c + 20)
    assert t < case.n - 40
    case.run()
    return case


def reset_minimum(seed):
    case = Case(f"reset_minimum_{seed}", 3900, 100 + seed)
    rng = case.rng
    head = 2 * int(rng.integers(6, 20))

    # Start from whatever state the simulator gives, with both resets together.
    case.release(0)
    case.gaussian(0, head, 300.0)
    case.receive(0, head, 0.5)
    case.reset_core(head, MIN_RESET_SLOTS)
    case.reset_axi(head, MIN_RESET_SLOTS)
    case.checked_axi_from(head + MIN_RESET_SLOTS + 8)
    access_after_reset(case, head + MIN_RESET_SLOTS, STATUS, 0, 300)
    start = case.start(0)
    traffic(case, head, case.n, MILD, 20)
    case.write(0, 300, STEP, step_word(7, 6, 6))

    # Core reset alone.
    low = start + 1200 + int(rng.integers(0, 40))
    case.reset_core(low, MIN_RESET_SLOTS)
    read_coefficients(case, 0, 700)
    access_after_reset(case, low + MIN_RESET_SLOTS, STEP, 1, 300)

    # The draw releases this reset at either parity of s_axi_aclk, and a table
    # read waits for a cycle of phase 0 or 2, so both kinds of wait are read.
    # The 8-tap cases are kept as released, so only the 16-tap ones add this.
    if OUT_TAPS > 8:
        c = 400
        for n in (0, 256, 511):
            c = case.read(1, c, G_BASE + 4 * n)

    # AXI reset alone.
    start = case.start(1)
    low = even(start + 700 + int(rng.integers(0, 40)))
    case.reset_axi(low, MIN_RESET_SLOTS)
    access_after_reset(case, low + MIN_RESET_SLOTS, STATUS, 1, low - start + 100)
    read_coefficients(case, 1, low - start + 200)

    # Both together again.
    low = even(start + 1300 + int(rng.integers(0, 40)))
    case.reset_core(low, MIN_RESET_SLOTS)
    case.reset_axi(low, MIN_RESET_SLOTS)
    access_after_reset(case, low + MIN_RESET_SLOTS, DELAY, 2, 300)
    c = read_coefficients(case, 2, 800)
    assert case.start(2) + c < case.n - 40
    case.run()
    return case


def case_reset_minimum():
    return [reset_minimum(1), reset_minimum(2)]


def held_response(case, epoch, kind, address, value=0):
    """A transfer whose master holds off its response, cut by an AXI reset while the valid is up.

    The response rises six edges after a write's handshake and at most four
    after a read's, and the master keeps its ready low well past the reset,
    so the valid must fall at the first edge that samples the reset.
    """
    start = case.start(epoch)
    slot = even(case.free)
    op = case.raw(kind, slot, address, value)
    op.handshake = slot + 4
    op.ready_lag = 40
    op.unchecked = True
    op.abort_hold = 2
    if kind == "write":
        op.b_timing = True
        case.at(epoch, op.handshake - start + 5,
                lambda model: model.write_register(address, value))
    low = op.handshake + 16
    case.reset_axi(low, MIN_RESET_SLOTS)
    end = low + MIN_RESET_SLOTS
    read = case.raw("read", end, address)
    read.handshake = first_accept(start, end)
    model_value(case, read, epoch, read.handshake - start + 1)
    case.free = read.handshake + SPACING
    return read.handshake - start


def case_axi_order():
    case = Case("axi_order", 2200, 23)
    normal_start(case)
    start = case.start(0)
    quiet(case, 0, case.n)

    # READ BESIDE A STREAM OF WRITES
    # The first write goes first, the read follows its response, and the
    # other seven writes wait for the read.
    c = case.write(0, 300, DELAY, 0x2A)
    slot = even(max(start + c + 20, case.free))
    first = slot + 4
    read = case.raw("read", slot, DELAY)
    read.handshake = first + 12
    read.after_write = True
    model_value(case, read, 0, read.handshake - start + 1)
    for k in range(8):
        write = case.raw("write", slot, CLIP_COUNT, 0x0000FFFF, 0x3)
        write.handshake = first if k == 0 else first + 12 + 12 * k
        write.b_timing = True
        case.at(0, write.handshake - start + 5,
                lambda model: model.write_register(CLIP_COUNT, 0x0000FFFF, 0x3))
    case.free = first + 12 * 8 + SPACING

    # RESPONSES HELD INTO AN AXI RESET
    # Once in each alignment of s_axi_aclk to the core's cycles: the second
    # epoch starts one slot later in its AXI cycle than the first.
    held_response(case, 0, "write", DELAY, 0x15)
    c = held_response(case, 0, "read", W_BASE + 4)
    low = even(start + c + 40)
    case.reset_core(low, MIN_RESET_SLOTS + 1)
    assert (case.start(1) - start) % 2 == 1
    case.free = case.start(1) + INIT_CYCLES + 20
    held_response(case, 1, "write", DELAY, 0x33)
    c = held_response(case, 1, "read", H_BASE)
    assert case.start(1) + c < case.n - 40
    case.run()
    return case


def case_scan():
    case = Case("scan", 4800, 20)
    normal_start(case)
    start = case.start(0)
    held = 40
    entry = even(start + 1200)
    traffic(case, start - 40, entry, MILD, 20)
    case.write(0, 300, STEP, step_word(7, 7, 7))
    case.write(0, 340, DELAY, 5)
    read_coefficients(case, 0, 800)

    # Scan mode is entered and left while both resets are held. It opens
    # every clock gate, which leaves adaptation undefined, so the transmit
    # side stays idle there and the estimate stays zero.
    case.reset_core(entry, held)
    case.reset_axi(entry, held)
    case.scan(entry + 16, case.n)
    quiet(case, entry, case.n)

    # Release taken straight from both reset ports
    c = case.read(1, 300, STATUS)
    for address in (ID, DELAY, STEP):
        c = case.read(1, c, address)
    case.write(1, c, DELAY, 9)

    # AXI reset alone. The slave leaves reset at the first edge that sees
    # s_axi_aresetn high, so the access presented with it completes at once.
    start = case.start(1)
    low = even(start + 600)
    case.reset_axi(low, MIN_RESET_SLOTS)
    read, write = access_after_reset(case, low + MIN_RESET_SLOTS, DELAY, 1, low - start + 100)
    write.handshake = write.slot + 4
    write.b_timing = True

    # Core reset alone
    low = start + 900
    case.reset_core(low, MIN_RESET_SLOTS)
    c = case.read(2, 300, DELAY)
    c = case.read(2, c, STATUS)

    # Back to functional mode inside a reset of both domains
    start = case.start(2)
    exit_low = even(start + 700)
    case.reset_core(exit_low, held)
    case.reset_axi(exit_low, held)
    case.scan_mode[exit_low + 24:] = 0
    access_after_reset(case, exit_low + held, STEP, 3, 300)
    start = case.start(3)
    traffic(case, start - 40, case.n, MILD, 20)
    case.write(3, 320, STEP, step_word(7, 6, 6))
    c = read_coefficients(case, 3, 1100, gains=(0, 1))
    assert start + c < case.n - 40, start + c
    case.run()
    return case


def case_freeze():
    end = 13000
    case = Case("freeze", end + (FREEZE_SWEEP_SLOTS if OUT_TAPS > 8 else 0), 16)
    normal_start(case)
    start = case.start(0)
    traffic(case, start - 40, end, MILD, 20)

    # Ten periods of freeze at convergence.
    frozen = case.write(0, 6000, CONTROL, 1)
    case.read(0, frozen + 8, STATUS)
    thawed = case.write(0, frozen + 40, CONTROL, 0)
    assert thawed == frozen + 40
    case.read(0, thawed + 20, STATUS)
    c = read_coefficients(case, 0, thawed + 400)

    # A long freeze with a step change inside it.
    frozen = case.write(0, c + 1500, CONTROL, 1)
    c = read_coefficients(case, 0, frozen + 20)
    case.write(0, c, STEP, step_word(6, 7, 7))
    thawed = case.write(0, frozen + 900, CONTROL, 1 << 31)
    c = read_coefficients(case, 0, thawed + 1200, gains=(60, 61, 100))
    assert start + c < end - 40
    entries = freeze_sweep(case, 0, end) if case.n > end else []
    case.run()

    for offset, p, changes in entries:
        inside = [change for change in changes if change[3]]
        visible = [change for change in inside if change[1] != change[2]]
        case.notes.append(f"freeze from tp{offset:+d} (p {p}): {len(visible)} of {len(inside)} updates inside it move")
        assert len(changes) in (5, 6), (offset, changes)
        assert visible or offset >= 14, (offset, changes)
    return case


# FREEZE AGAINST APPLIED UPDATES
# Each entry freezes the block so that its first frozen period starts at
# tp - 2 to tp + 14 of an anchor applied just before, and reads back h and
# that anchor's table pair once its updates are done. The echo path changes
# ahead of each entry and SH is 5, so that the updates are large enough to
# move h.
FREEZE_SWEEP_SLOTS = 8000
FREEZE_OFFSETS = range(-2, 15, 4)


def freeze_sweep(case, epoch, first):
    start = case.start(epoch)
    lanes = -(-OUT_TAPS // 4)

    # An own draw leaves the slots before the sweep as they were.
    rng = np.random.default_rng(1600)
    n = case.n - first
    case.put_tx(first, rng.normal(0.0, 400.0, n) + 1j * rng.normal(0.0, 400.0, n), 1.0)
    case.receive(first, case.n)
    case.write(epoch, first - start + 20, STEP, step_word(6, 0, 5))

    entries = []
    base = first - start
    for number, offset in enumerate(FREEZE_OFFSETS):
        path = LONG if number % 2 == 0 else MILD
        last = case.n if offset == FREEZE_OFFSETS[-1] else start + base + 1500
        case.echo(start + base, last, path, 20, 1.5)

        # The first frozen period starts at the first phase-0 cycle whose
        # freeze state is taken from the written register.
        held = case.write(epoch, base + 700, CONTROL, 1)
        frozen = (held + 5) // 4 * 4
        tp = frozen - offset
        p = tp - 4 * lanes - 4
        changes = []
        entries.append((offset, p, changes))

        # The anchor's pair is known only once the model reaches tp, so the
        # reads are placed here and aimed by the hook.
        c = frozen + 24
        for j in range(4):
            c = case.read(epoch, c, H_BASE + 4 * j)
        pair = []
        for _ in range(2):
            c = case.read(epoch, c, G_BASE)
            pair.append(case.ops[-1])
        case.at(epoch, tp + 1, follow_anchor(tp, frozen, pair, changes))
        case.at(epoch, frozen + 20, lambda model: setattr(model, "trace", None))
        case.write(epoch, c + 20, CONTROL, 0)
        base += 1500
    assert start + base <= case.n
    return entries


def follow_anchor(tp, frozen, pair, changes):
    """Hook that aims the pair reads at the anchor applied at tp and logs its updates.

    Each update is logged as (register, old value, new value, whether it
    lands in a frozen period).
    """
    def hook(model):
        job = model.updates.get(tp)
        assert job is not None and job.apply, tp
        entries = (job.k, (job.k + 1) & 511)
        for op, n in zip(pair, entries):
            op.address = G_BASE + 4 * n

        def trace(event):
            if event.get("p") != job.p:
                return
            if event["kind"] == "table":
                old = job.low if event["entry"] == job.k else job.high
                changes.append((f"G{event['entry']}", old, event["value"], event["cycle"] >= frozen))
            elif event["kind"] == "h":
                j = event["j"]
                changes.append((f"h{j}", model.h(j), event["value"], event["cycle"] > frozen))
        model.trace = trace
    return hook


def case_delay():
    end = 15000
    case = Case("delay", end + (FINE_STEP_SLOTS if OUT_TAPS > 8 else 0), 17)
    normal_start(case)
    start = case.start(0)
    case.gaussian(0, end, 400.0)
    case.receive(0, case.n)

    first = case.write(0, 5000, DELAY, 255)
    case.echo(0, start + first, MILD, 20, 1.5)
    case.read(0, first + 10, DELAY)
    second = case.write(0, first + 5000, DELAY, 37)
    case.echo(start + first, start + second, MILD, 19 + 255 + 1, 1.5)
    case.echo(start + second, case.n, MILD, 19 + 37 + 1, 1.5)
    read_coefficients(case, 0, second - 400)
    c = read_coefficients(case, 0, end - start - 400)
    assert start + c < end - 40
    if case.n > end:
        fine_steps(case, 0, end)
    case.run()
    return case


# FINE OUTPUT FIR STEP
# A lane's update product reaches the coefficient only through the carry at
# bit 11 and then the step's shift, so a fault in its low bits shows about
# once in 2^(13 + SW) updates. The 16-tap delay case ends with SW = 0, the
# transmit level lowered to keep that step stable, and the table and input
# FIR steps at their smallest.
FINE_STEP_SLOTS = 40000


def fine_steps(case, epoch, first):
    start = case.start(epoch)
    case.gaussian(first, case.n, 100.0)
    case.write(epoch, first - start + 20, STEP, step_word(0, 15, 15))
    c = read_coefficients(case, epoch, case.n - start - 500)
    assert start + c < case.n - 40


def case_fullscale():
    main_end = 19000
    case = Case("fullscale", main_end + 66200, 18)
    normal_start(case)
    start = case.start(0)
    strong = Channel(compression=0.3, rotation=0.4, output_fir=(0.45, 0.12 - 0.08j, 0.04j))
    traffic(case, start - 40, main_end, strong, 19, rms=500.0)

    # The reset table step diverges at full scale, so a smaller one is set
    # until the end, where the reset step drives the table, v and h into
    # saturation.
    case.write(0, 290, STEP, step_word(6, 6, 6))
    for burst in range(start + 300, main_end, 600):
        case.full_scale(burst, min(burst + 150, main_end))

        # Runs of zero samples inside a burst give k = 0 forward reads in the
        # cycles in which k = 511 updates are written.
        for gap in range(burst + 40, min(burst + 150, main_end), 23):
            case.tx[gap:gap + 6] = 0

    # Invalid samples in the second half, with garbage on invalid receive slots.
    half = start + 9000
    case.tx_valid[half:main_end] = case.rng.random(main_end - half) < 0.85
    case.rx_valid[half:main_end] = case.rng.random(main_end - half) < 0.8
    case.rx_garbage[half:main_end] = True
    read_coefficients(case, 0, 8000, gains=(0, 511))
    c = read_coefficients(case, 0, 13000, gains=(0, 1, 255, 256, 509, 510, 511))
    converged = {}
    case.at(0, c + 20, lambda model: converged.update(g0=model.table(0), g511=model.table(511)))
    c = case.write(0, c + 40, STEP, STEP_RESET)
    c = read_coefficients(case, 0, main_end - start - 800, gains=(0, 1, 509, 510, 511))

    # HOLD AT 0xFFFF
    # Adaptation is frozen and the samples are chosen to clip wherever the
    # estimate allows, so the count runs from a clear to 0xFFFF, must hold
    # there, and a clear at 0xFFFF still acts. The stretch has its own draw
    # and starts after the last garbage slot, which leaves the samples before
    # it as they were.
    case.full_scale(main_end, case.n, rng=np.random.default_rng(1800))
    natural = case.read(0, c, CLIP_COUNT)
    c = case.write(0, natural, CONTROL, 1)
    cleared = case.write(0, max(c, main_end - start) + 20, CLIP_COUNT, 0, 0x3)

    # The clear leaves 1, so 0xFFFF is held from 0xFFFE cycles later.
    full = cleared + 0xFFFE
    reads = [case.read(0, full - 6, CLIP_COUNT)]
    for gap in (0, 100, 300):
        reads.append(case.read(0, reads[-1] + gap, CLIP_COUNT))
    again = case.write(0, reads[-1] + 20, CLIP_COUNT, 0, 0x1)
    c = case.read(0, again + 20, CLIP_COUNT)
    steer(case, 0, cleared - 12, c + 4, lambda cycle: "try")
    assert start + c < case.n - 40
    case.run()

    assert converged["g511"] != (16384, 0) and converged["g0"] == (16384, 0)
    reduction = 10 * math.log10(residual_power(case, start + 300, start + 1300)
                                / residual_power(case, start + 12000, start + 13000))
    case.notes.append(f"G511 {converged['g511']}, residual falls by {reduction:.1f} dB")
    assert reduction > 10, reduction
    counts = [op.rdata for op in sorted(case.ops, key=lambda op: op.slot)
              if op.address == CLIP_COUNT and op.kind == "read"]
    case.notes.append("CLIP_COUNT reads " + " ".join(f"{count:04x}" for count in counts))
    assert 0xFFF0 < counts[1] < counts[2] == counts[3] == counts[4] == 0xFFFF and counts[5] < 0x40
    return case


def leak_meeting(case, epoch, period, results):
    """A k = 511 leak anchor whose write cycle meets a chosen k = 0 forward read."""
    start = case.start(epoch)
    lanes = -(-OUT_TAPS // 4)
    p = 1024 * period - 2
    tp = p + 4 * lanes + 4
    m = tp + 5 + 9
    case.tx[start + p - 20] = 2047 + 2047j

    def choose(model):
        probe = copy.deepcopy(model)
        h = None
        while probe.cycle < m - 9:
            if probe.cycle == m - 17:
                h = (list(probe.h_i), list(probe.h_q))
            case.step_model(probe, start + probe.cycle)
        job = probe.updates.get(tp)
        if job is None or job.k != 511 or not job.leak:
            results.append((period, "no k = 511 leak update"))
            return
        low_i, low_q = probe.table(0)
        high_i, high_q = probe.table(1)

        # Samples m-3 to m, with tap 0 kept at k = 0 and the others steering u
        rng = case.rng
        count = 40000
        xd = rng.integers(-48, 49, size=(count, 4, 2))
        xd[:, 0, :] = rng.integers(-4, 5, size=(count, 2))
        h_i = np.array(h[0])
        h_q = np.array(h[1])
        acc_i = (h_i * xd[:, :, 0] - h_q * xd[:, :, 1]).sum(axis=1)
        acc_q = (h_i * xd[:, :, 1] + h_q * xd[:, :, 0]).sum(axis=1)
        u_i = np.clip((acc_i + 256) >> 9, -16384, 16383)
        u_q = np.clip((acc_q + 256) >> 9, -16384, 16383)
        power = u_i * u_i + u_q * u_q
        fraction = np.floor(np.sqrt(power)).astype(np.int64)
        fraction -= fraction * fraction > power

        def gain_out(entry_i, entry_q):
            g_i = entry_i + ((high_i - entry_i) * fraction + 16 >> 5)
            g_q = entry_q + ((high_q - entry_q) * fraction + 16 >> 5)
            v_i = np.clip(g_i * u_i - g_q * u_q + 8192 >> 14, -32768, 32767)
            v_q = np.clip(g_i * u_q + g_q * u_i + 8192 >> 14, -32768, 32767)
            return v_i, v_q

        v_i, v_q = gain_out(low_i, low_q)
        other_i, other_q = gain_out(toward(low_i, 16384), toward(low_q, 0))
        hits = np.flatnonzero((power > 0) & (power < 1024) & ((v_i != other_i) | (v_q != other_q)))
        if len(hits) == 0:
            results.append((period, f"no sample separates G0 {(low_i, low_q)}"))
            return
        # First sample whose changed v shows at out_*
        for pick in hits[:40]:
            for j in range(4):
                case.tx[start + m - 20 - j] = complex(*xd[pick, j])
            probe = copy.deepcopy(model)
            while probe.cycle <= m - 9:
                case.step_model(probe, start + probe.cycle)
            assert probe.v[m & 255] == (v_i[pick], v_q[pick]) and probe.g_i[0] == low_i
            twin = copy.deepcopy(probe)
            twin.v[m & 255] = (int(other_i[pick]), int(other_q[pick]))
            for t in range(start + probe.cycle, start + probe.cycle + 60):
                if case.step_model(probe, t) != case.step_model(twin, t):
                    results.append((period, "seen at out_*"))
                    return
        results.append((period, "lost in rounding"))

    case.at(epoch, m - 40, choose)


def case_input_fir():
    case = Case("input_fir", 40000, 19)
    normal_start(case)
    start = case.start(0)
    tail = 26000
    path = BENT
    case.gaussian(0, tail, 600.0)
    envelope = [(start + 9000, start + 11000), (start + 19000, start + 20000)]
    for first, last in envelope:
        case.constant_envelope(first, last, 1100.0)
    case.receive(0, case.n)
    case.echo(0, tail, path, 20, 1.5)
    case.write(0, 300, STEP, step_word(6, 0, 5))

    # Readback during adaptation, table entries while the envelope holds them.
    for cycle in (5000, 12000, 21000):
        read_coefficients(case, 0, cycle)
    for first, last in envelope:
        c = first - start + 200
        for n in range(262, 292):
            c = case.read(0, c, G_BASE + 4 * n)
    c = read_coefficients(case, 0, tail - start - 600)
    assert start + c < tail - 40
    identified = {}
    case.at(0, c + 20, lambda model: identified.update(h=[model.h(j) for j in range(4)]))

    # LEAK WRITES AGAINST ENTRY 0
    # A k = 511 update writes only entry 511, but its even address is that of
    # entry 0. Each leak anchor at k = 511 therefore meets a k = 0 read of
    # entry 0, and its sample is chosen so that G0 and G0 moved by one leak
    # step give a different v. Small samples under strong receive noise keep
    # G0 far enough from unity for that.
    case.write(0, tail - start + 20, STEP, step_word(8, 0, 10))
    case.tx[tail:] = case.rng.integers(-3, 4, case.n - tail) + 1j * case.rng.integers(-3, 4, case.n - tail)
    case.tx_valid[tail:] = 1
    case.echo(tail, case.n, path, 20, 1500.0)
    meetings = []
    for period in range((tail - start + 1500) // 1024 + 1, (case.n - start - 900) // 1024 + 1):
        leak_meeting(case, 0, period, meetings)
    c = read_coefficients(case, 0, case.n - start - 700, gains=(0, 1, 511))
    assert start + c < case.n - 40
    case.run()

    h = identified["h"]
    case.notes.append(f"h {h}")
    assert abs(h[1][0]) > 600 and abs(h[2][1]) > 300
    seen = sum(1 for _, outcome in meetings if outcome == "seen at out_*")
    case.notes.append(f"{seen} of {len(meetings)} leak meetings reach out_*")
    assert seen >= 2, meetings
    return case


def case_clipped():
    case = Case("clipped", 72000, 21)
    normal_start(case)
    start = case.start(0)
    traffic(case, start - 40, case.n, MILD, 20)
    plan = {}
    status = {}

    def status_read(epoch, cycle, name, wanted):
        c = case.read(epoch, cycle, STATUS)
        status[name] = (case.ops[-1], wanted)
        return c

    def quiet(first, last):
        plan.update({x: False for x in range(first, last) if x not in plan})

    # A first STATUS read, the ID and the count, with no clip since init_done
    c = case.read(0, 300, ID)
    identity = case.ops[-1]
    c = status_read(0, c, "after init_done", 0)
    c = case.read(0, c, CLIP_COUNT)

    # SET AND HELD
    # One clip sets the flag, and it reads set over several reads without
    # another clip. Clips hidden by rx_valid low do not set it.
    plan.update({x: "hidden" for x in range(c + 4, c + 40, 7)})
    c = status_read(0, c + 60, "hidden clips only", 0)
    plan[c + 20] = True
    c = status_read(0, c + 30, "one clip", 1)
    for gap in (0, 100, 300):
        c = status_read(0, c + gap, f"held {gap}", 1)
    c = case.read(0, c, CLIP_COUNT)

    # CLEARS
    # A strobe of byte 0 or of byte 1 clears it, and writes strobing neither
    # leave it set.
    held = case.write(0, c, CLIP_COUNT, 0, 0x1)
    c = status_read(0, held, "cleared by byte 0", 0)
    plan[c + 20] = True
    c = status_read(0, c + 30, "set before byte 1", 1)
    held = case.write(0, c, CLIP_COUNT, 0xFFFFFFFF, 0x2)
    c = status_read(0, held, "cleared by byte 1", 0)
    plan[c + 20] = True
    c = status_read(0, c + 30, "set before strobes of neither", 1)
    for address, value, strobe in ((CLIP_COUNT, 0, 0x4), (CLIP_COUNT, 0xFFFFFFFF, 0x8),
                                   (CLIP_COUNT | 2, 0, 0xC), (CLIP_COUNT, 0, 0x0)):
        held = case.write(0, c, address, value, strobe)
        c = status_read(0, held, f"kept by strobe {strobe:x}", 1)
    held = case.write(0, c, CLIP_COUNT, 0x5A5A5A5A, 0x3)
    c = status_read(0, held, "cleared by strobe 3", 0)

    # CLEAR AND CLIP IN ONE CYCLE
    # The clear acts in cycle c + 5 of its handshake, one cycle before the
    # write's c + 6, so a clip there sets the flag again and the count reads
    # 1. A clip in c + 4 is cleared with the rest.
    meetings = []
    for at_4, at_5, strobe in ((False, True, 0x1), (True, False, 0x2), (True, True, 0xF), (False, False, 0x3)):
        held = case.write(0, c + 20, CLIP_COUNT, 0, strobe)
        plan[held - 2] = at_4
        plan[held - 1] = at_5
        c = status_read(0, held, f"clear meeting clips {at_4:d}{at_5:d}", int(at_5))
        c = case.read(0, c, CLIP_COUNT)
        meetings.append(case.ops[-1])

    # STATUS READ AS THE FLAG SETS
    # The read takes the register in cycle c + 2 of its handshake, so a clip
    # in c + 1 (flag set from c + 2) is read, and one in c + 2 is not.
    for clip_at, wanted in ((1, 1), (2, 0)):
        c = status_read(0, c + 20, f"flag set in c + {clip_at + 1}", wanted)
        plan[c + clip_at] = True
        c = status_read(0, c, f"after set in c + {clip_at + 1}", 1)
        c = case.write(0, c, CLIP_COUNT, 0, 0x1)

    # A clear and a STATUS read presented at one edge, and the read first
    plan[c + 20] = True
    slot = even(max(start + c + 40, case.free))
    c = clip_access(case, slot, 0, slot + 4, address=STATUS)
    status["read after a clear at one edge"] = (case.ops[-2], 0)
    plan[c + 20] = True
    slot = even(max(start + c + 40, case.free))
    c = clip_access(case, slot, 0, slot + 4, read_first=True, address=STATUS)
    status["read before a clear at one edge"] = (case.ops[-2], 1)

    # AXI RESETS
    # An AXI reset alone leaves the flag as it is, and a clip while the bus
    # side is in reset still sets it. The first read after each is STATUS.
    plan[c + 20] = True
    for name, clip_inside, wanted in (("set before", False, 1), ("set inside", True, 1)):
        if not clip_inside:
            c = status_read(0, c + 30, "set before the AXI reset", 1)
        low = even(max(start + c + 40, case.free))
        case.reset_axi(low, MIN_RESET_SLOTS)
        end = low + MIN_RESET_SLOTS
        if clip_inside:
            plan[low - start + 4] = True
        read = case.raw("read", end, STATUS)
        read.handshake = first_accept(start, end)
        model_value(case, read, 0, read.handshake - start + 1)
        status[f"first read after an AXI reset, {name}"] = (read, wanted)
        case.free = read.handshake + SPACING
        c = read.handshake - start - 1
        c = case.write(0, c, CLIP_COUNT, 0, 0x3)

    # An AXI reset in each AXI cycle of a clear. At offsets 0 and 1 the clear
    # is dropped and the flag stays set, at 2 and 3 the clear acts.
    for offset in range(4):
        plan[c + 20] = True
        t = even(max(start + c + 40, case.free))
        write = case.raw("write", t, CLIP_COUNT, 0, 0x1)
        write.unchecked = True
        write.abort_hold = 2
        case.reset_axi(t + 2 * offset, MIN_RESET_SLOTS)
        if offset >= 2:
            case.at(0, t + 4 - start + 5, lambda model: model.write_register(CLIP_COUNT, 0, 0x1))
        case.free = t + 2 * offset + MIN_RESET_SLOTS + 12
        c = status_read(0, 0, f"AXI reset at offset {offset} of a clear", int(offset < 2))
        c = case.write(0, c, CLIP_COUNT, 0, 0x3)

    # CORE RESET
    # The flag is set by clips up to the reset, and the first read accepted
    # after it, held from the end of the reset, reads it clear.
    plan[c + 20] = True
    c = status_read(0, c + 30, "set before the core reset", 1)
    low = max(start + c + 60, case.free)
    case.reset_core(low, MIN_RESET_SLOTS)
    last = case.epochs()[0][1] - start
    plan.update({x: True for x in range(last - 20, last + 3)})
    quiet(252, last + 3)
    steer(case, 0, 250, last + 1, plan.get)

    plan = {}
    read = case.raw("read", even(low + MIN_RESET_SLOTS), STATUS)
    read.handshake = first_accept(case.start(1))
    model_value(case, read, 1, read.handshake - case.start(1) + 1)
    status["first read after the core reset"] = (read, 0)
    stale_estimate(case, 1, 2047 - 2048j)
    case.free = read.handshake + SPACING
    start = case.start(1)
    c = read.handshake - start - 1
    c = case.read(1, c, CLIP_COUNT)
    c = case.read(1, c, ID)
    plan[c + 20] = True
    c = status_read(1, c + 30, "set after the core reset", 1)

    # HOLD AT 0xFFFF
    # Adaptation is frozen and the transmit samples are full scale, so the
    # count runs to 0xFFFF and holds there while the flag stays set. A clear
    # that finds the count at 0xFFFF with no clip in c + 4 or c + 5 clears
    # both, and the next clip sets the flag again.
    c = case.write(1, 1500, CONTROL, 1)
    hold_start = start + c + 40
    case.full_scale(hold_start, case.n)
    cleared = case.write(1, c + 60, CLIP_COUNT, 0, 0x3)
    hold_reads = []
    c = case.read(1, cleared + 0xFFFF + 600, CLIP_COUNT)
    hold_reads.append(case.ops[-1])
    c = status_read(1, c, "at the hold", 1)
    c = case.read(1, c + 100, CLIP_COUNT)
    hold_reads.append(case.ops[-1])
    held = case.write(1, c, CLIP_COUNT, 0, 0x2)
    plan.update({x: "try" for x in range(cleared - 12, held - 2)})
    c = status_read(1, held, "cleared at the hold", 0)
    c = case.read(1, c, CLIP_COUNT)
    hold_reads.append(case.ops[-1])
    plan[c + 20] = True
    c = status_read(1, c + 30, "set after the clear at the hold", 1)
    c = case.read(1, c, CLIP_COUNT)
    hold_reads.append(case.ops[-1])
    quiet(250, c + 4)
    steer(case, 1, 248, c + 2, plan.get)
    assert start + c < case.n - 40, start + c
    case.run()

    wrong = {name: op.rdata for name, (op, wanted) in status.items() if op.rdata >> 2 & 1 != wanted}
    assert not wrong, wrong
    counts = [op.rdata for op in meetings]
    assert counts == [1, 0, 1, 0], counts
    counts = [op.rdata for op in hold_reads]
    assert counts[:2] == [0xFFFF, 0xFFFF] and counts[2:] == [0, 1], counts
    case.notes.append(f"ID {identity.rdata:08x}, {len(status)} STATUS reads as planned, counts at the hold "
                      + " ".join(f"{count:04x}" for count in counts))
    return case


def main():
    global OUT_TAPS, COMMAND
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--taps", type=int, default=OUT_TAPS, choices=(8, 16),
                        help="output FIR taps of the block under test (default 8)")
    parser.add_argument("--out", help="folder of the cases (default tests/cases, or tests/cases/long at 16 taps)")
    args = parser.parse_args()
    builders = {name[5:]: value for name, value in globals().items() if name.startswith("case_")}
    directory = ROOT / "tests" / "cases"
    if args.taps != OUT_TAPS:
        OUT_TAPS = args.taps
        COMMAND += f" --taps {args.taps}"
        directory = directory / "long"
    directory = pathlib.Path(args.out or directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.names or list(builders):
        result = builders[name]()
        for case in result if isinstance(result, list) else [result]:
            case.write_files(directory)
            print(f"{case.name}: {case.n} slots, {len(case.ops)} transfers", *case.notes)


if __name__ == "__main__":
    main()
