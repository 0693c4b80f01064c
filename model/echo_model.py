import math

# NUMBER FORMATS
INIT_CYCLES = 256
TABLE_ENTRIES = 512
GAIN_UNITY = 16384
H_UNITY = 4096
MAG_MAX = 16383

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

ID_VALUE = 0x5EC10300
STEP_RESET = 0x00060006
WRITE_FIELDS = {CONTROL: 0x00000001, DELAY: 0x000000FF, STEP: 0x000F0F0F}
CLIP_LIMIT = 0xFFFF

OKAY = "OKAY"
SLVERR = "SLVERR"


def round_shift(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def saturate(x, bits):
    top = (1 << (bits - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def toward(x, target):
    return x + (x < target) - (x > target)


def signed12(x):
    x &= 0xFFF
    return x - 0x1000 if x & 0x800 else x


def register_word(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def is_leak_anchor(p):
    return ((p + 2) >> 2) & 255 == 0


class AnchorUpdate:
    __slots__ = ("p", "d", "apply", "leak", "k", "fe", "u", "step_g", "step_h",
                 "inc_lo", "inc_hi", "low", "high", "du", "xd")

    def __init__(self, p, d, apply):
        self.p = p
        self.d = d
        self.apply = apply
        self.leak = is_leak_anchor(p)
        self.xd = [None] * 4


class EchoModel:
    """Bit-exact model of echo_canceller, one call of step() per core cycle."""

    def __init__(self, out_taps=16, trace=None):
        if not 8 <= out_taps <= 20:
            raise ValueError("OUT_TAPS must lie in 8..20")
        self.taps = out_taps
        self.lanes = -(-out_taps // 4)
        self.d_offset = 4 * self.lanes + 4  # tp - p
        self.xd_offset = 4 * self.lanes + 29
        self.u_offset = 4 * self.lanes + 17
        self.mag_offset = 4 * self.lanes + 11
        self.v_offset = 2
        self.trace = trace
        self.reset()

    def reset(self):
        """State in cycle 0, the first cycle out of core reset."""
        taps = self.taps
        self.cycle = 0

        # registers
        self.control = 0
        self.delay = 0
        self.step_sizes = STEP_RESET

        # clip count K(c) and its sticky flag, and clip() of cycles c - 1 and c
        self.clip_count = 0
        self.clip_flag = 0
        self.clip_before = 0
        self.clip = 0

        # coefficients and table
        self.h_i = [H_UNITY, 0, 0, 0]
        self.h_q = [0, 0, 0, 0]
        self.w_i = [0] * taps
        self.w_q = [0] * taps
        self.g_i = [GAIN_UNITY] * TABLE_ENTRIES
        self.g_q = [0] * TABLE_ENTRIES

        # SRAMs, addressed by write cycle mod 256
        zero = (0, 0)
        self.bulk = [zero] * 256
        self.line_xd = [zero] * 256
        self.line_u = [zero] * 256
        self.line_mag = [0] * 256
        self.line_v = [zero] * 256

        # forward pipeline, indexed by sample index m mod 256
        self.xd = [zero] * 256
        self.u = [zero] * 256
        self.mag = [0] * 256
        self.pair = [(zero, zero)] * 256
        self.g = [zero] * 256
        self.v = [zero] * 256

        # port registers
        self.x = zero
        self.r = zero
        self.rx_valid_last = 0
        self.out = (0, 0, 0)
        self.estimate = (0, 0)

        # output FIR partial sums, indexed by subtractor cycle mod 32
        self.sum_i = [0] * 32
        self.sum_q = [0] * 32

        # adaptation state
        self.ee = [zero] * 4
        self.fz = [0] * 64  # by period number mod 64
        self.anchors = [zero] * self.lanes
        self.back_i = [0] * 16  # by anchor period mod 16
        self.back_q = [0] * 16
        self.w_pending = {}
        self.d_pending = {}
        self.updates = {}
        self.h_pending = None

    # REGISTER ACCESS

    def status(self):
        init_done = 1 if self.cycle >= INIT_CYCLES else 0
        return init_done | self.fz[(self.cycle >> 2) & 63] << 1 | self.clip_flag << 2

    def w(self, k):
        return self.w_i[k], self.w_q[k]

    def h(self, j):
        return self.h_i[j], self.h_q[j]

    def table(self, n):
        return self.g_i[n], self.g_q[n]

    def step_fields(self):
        s = self.step_sizes
        return s & 0xF, (s >> 8) & 0xF, (s >> 16) & 0xF

    def write_register(self, offset, value, strobe=0xF):
        """Configuration write held from the cycle about to be stepped."""
        address = offset & 0xFFC

        # The clear acts in the cycle before, so a sample clipped there counts.
        if address == CLIP_COUNT:
            if strobe & 0x3:
                self.clip_count = self.clip_before
                self.clip_flag = self.clip_before
            return OKAY

        fields = WRITE_FIELDS.get(address)
        if fields is None:
            return SLVERR
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        mask = fields & byte_mask
        if address == CONTROL:
            self.control = (self.control & ~mask) | (value & mask)
        elif address == DELAY:
            self.delay = (self.delay & ~mask) | (value & mask)
        else:
            self.step_sizes = (self.step_sizes & ~mask) | (value & mask)
        return OKAY

    def read_register(self, offset):
        """Register value held in the cycle about to be stepped, and the response."""
        address = offset & 0xFFC
        if address == ID:
            return ID_VALUE | self.taps, OKAY
        if address == CONTROL:
            return self.control, OKAY
        if address == STATUS:
            return self.status(), OKAY
        if address == DELAY:
            return self.delay, OKAY
        if address == STEP:
            return self.step_sizes, OKAY
        if address == CLIP_COUNT:
            return self.clip_count, OKAY
        if H_BASE <= address < H_BASE + 16:
            j = (address - H_BASE) >> 2
            return register_word(self.h_i[j], self.h_q[j]), OKAY
        if W_BASE <= address < W_BASE + 4 * self.taps:
            k = (address - W_BASE) >> 2
            return register_word(self.w_i[k], self.w_q[k]), OKAY
        if G_BASE <= address < G_BASE + 4 * TABLE_ENTRIES:
            n = (address - G_BASE) >> 2
            return register_word(self.g_i[n], self.g_q[n]), OKAY
        return 0, SLVERR

    # CYCLE

    def step(self, tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q):
        """Take the port inputs of cycle c, advance to c + 1 and return out_* of c + 1."""
        c = self.cycle
        phase = c & 3
        running = c >= INIT_CYCLES
        trace = self.trace

        if phase == 3:
            self._table_write(c)

        self._forward(c, running)
        e, ee, clipped = self._subtract(c, running)
        self._lanes(c, phase)
        self._adapt(c, phase)

        if trace is not None:
            self._trace_cycle(c, e, ee)

        # next cycle
        if phase == 3:
            self._move_anchors(c)
        w_updates = self.w_pending.pop(c + 1, None)
        if w_updates:
            for k, wi, wq in w_updates:
                self.w_i[k] = wi
                self.w_q[k] = wq
        if self.h_pending is not None:
            j, hi, hq = self.h_pending
            self.h_i[j] = hi
            self.h_q[j] = hq
            self.h_pending = None

        if tx_valid and running:
            self.x = (signed12(tx_i), signed12(tx_q))
        else:
            self.x = (0, 0)
        self.r = (signed12(rx_i), signed12(rx_q))
        self.out = (self.rx_valid_last, e[0], e[1])
        self.clip_count = min(CLIP_LIMIT, self.clip_count + self.clip)
        self.clip_flag |= self.clip
        self.clip_before = self.clip
        self.clip = 1 if clipped and self.rx_valid_last else 0
        self.rx_valid_last = 1 if rx_valid else 0
        self.cycle = c + 1
        return self.out

    # FORWARD PATH

    def _forward(self, c, running):
        xd = self.xd
        u = self.u
        mag = self.mag
        v = self.v

        # bulk delay, xd(c + 19)
        delay = self.delay
        if not running:
            sample = (0, 0)
        elif delay == 0:
            sample = self.x
        else:
            sample = self.bulk[(c - delay) & 255]
        self.bulk[c & 255] = self.x
        xd[(c + 19) & 255] = sample

        # input FIR, u(c + 17)
        m = c + 17
        h_i = self.h_i
        h_q = self.h_q
        acc_i = acc_q = 0
        for j in range(4):
            xi, xq = xd[(m - j) & 255]
            acc_i += h_i[j] * xi - h_q[j] * xq
            acc_q += h_i[j] * xq + h_q[j] * xi
        ui = saturate(round_shift(acc_i, 9), 15)
        uq = saturate(round_shift(acc_q, 9), 15)
        u[m & 255] = (ui, uq)

        # magnitude
        mag[m & 255] = min(MAG_MAX, math.isqrt(ui * ui + uq * uq))

        # table read, interpolation and gain multiply, index c + 9
        m = c + 9
        magnitude = mag[m & 255]
        k = magnitude >> 5
        fe = 0 if k == 511 else magnitude & 31
        if running:
            k1 = (k + 1) & 511
            gk = (self.g_i[k], self.g_q[k])
            gk1 = (self.g_i[k1], self.g_q[k1])
        else:
            gk = gk1 = (0, 0)
        self.pair[m & 255] = (gk, gk1)
        gi = gk[0] + round_shift((gk1[0] - gk[0]) * fe, 5)
        gq = gk[1] + round_shift((gk1[1] - gk[1]) * fe, 5)
        self.g[m & 255] = (gi, gq)
        ui, uq = u[m & 255]
        v[m & 255] = (saturate(round_shift(gi * ui - gq * uq, 14), 16),
                      saturate(round_shift(gi * uq + gq * ui, 14), 16))

        # delay line writes
        self.line_xd[c & 255] = xd[(c + 16) & 255]
        self.line_u[c & 255] = u[(c + 15) & 255]
        self.line_mag[c & 255] = mag[(c + 9) & 255]
        self.line_v[c & 255] = v[(c + 3) & 255]

        # output FIR, transposed: w_k(c) * v(c + 2) reaches the subtractor in cycle c + 2 + k
        vi, vq = v[(c + 2) & 255]
        if vi or vq:
            w_i = self.w_i
            w_q = self.w_q
            sum_i = self.sum_i
            sum_q = self.sum_q
            s = c + 2
            for k in range(self.taps):
                wi = w_i[k]
                wq = w_q[k]
                if wi or wq:
                    slot = (s + k) & 31
                    sum_i[slot] += wi * vi - wq * vq
                    sum_q[slot] += wi * vq + wq * vi

    def _subtract(self, c, running):
        slot = c & 31
        s_i = self.sum_i[slot]
        s_q = self.sum_q[slot]
        self.sum_i[slot] = 0
        self.sum_q[slot] = 0
        self.estimate = (s_i, s_q)
        if running:
            yi = round_shift(s_i, 13)
            yq = round_shift(s_q, 13)
        else:
            yi = yq = 0
        ri, rq = self.r
        raw = (4 * ri - yi, 4 * rq - yq)
        e = (saturate(raw[0], 14), saturate(raw[1], 14))
        clipped = running and e != raw
        ee = e if self.rx_valid_last and running else (0, 0)
        self.ee[c & 3] = ee
        return e, ee, clipped

    # OUTPUT FIR UPDATE AND BACKPROPAGATION

    def _lanes(self, c, phase):
        period = c >> 2
        if phase == 0:
            self.back_i[period & 15] = 0
            self.back_q[period & 15] = 0
        elif phase == 2:
            self.fz[(period + 1) & 63] = self.control & 1

        ei, eq = self.ee[(c - 2) & 3]
        if ei or eq:
            frozen = self.fz[period & 63]
            shift = 12 + (self.step_sizes & 0xF)
            w_i = self.w_i
            w_q = self.w_q
            back_i = self.back_i
            back_q = self.back_q
            updates = []
            for lane in range(self.lanes):
                k = 4 * lane + phase
                if k >= self.taps:
                    break
                wi = w_i[k]
                wq = w_q[k]
                anchor = (period - lane) & 15
                back_i[anchor] += wi * ei + wq * eq
                back_q[anchor] += wi * eq - wq * ei
                if not frozen:
                    ai, aq = self.anchors[lane]
                    new_i = saturate(wi + round_shift(ei * ai + eq * aq, shift), 14)
                    new_q = saturate(wq + round_shift(eq * ai - ei * aq, shift), 14)
                    if new_i != wi or new_q != wq:
                        updates.append((k, new_i, new_q))
            if updates:
                self.w_pending[c + 3] = updates
                if self.trace is not None:
                    for k, new_i, new_q in updates:
                        self.trace({"kind": "w", "cycle": c + 3, "k": k,
                                    "value": (new_i, new_q)})

        if phase == 3:
            self._finish_anchor(c, period)

    def _move_anchors(self, c):
        # lane 0 loads the v line read register at the edge ending the period
        if c - 2 >= INIT_CYCLES:
            head = self.line_v[(c - 2 - self.v_offset) & 255]
        else:
            head = (0, 0)
        self.anchors = [head] + self.anchors[:-1]

    def _finish_anchor(self, c, period):
        first = period - self.lanes + 1
        p = 4 * first - 2
        d = (saturate(round_shift(self.back_i[first & 15], 13), 16),
             saturate(round_shift(self.back_q[first & 15], 13), 16))
        apply = p + 2 >= INIT_CYCLES
        for lane in range(self.lanes):
            if self.fz[(first + lane) & 63]:
                apply = False
        self.d_pending[p + self.d_offset] = AnchorUpdate(p, d, apply)

    # TABLE AND INPUT FIR UPDATE

    def _line_read(self, line, held, offset):
        issue = held - 2
        if issue < INIT_CYCLES:
            return 0 if line is self.line_mag else (0, 0)
        return line[(issue - offset) & 255]

    def _adapt(self, c, phase):
        trace = self.trace

        # d(p) held at the west end
        if phase == 2:
            job = self.d_pending.pop(c, None)
            if job is not None:
                job.u = self._line_read(self.line_u, c, self.u_offset)
                magnitude = self._line_read(self.line_mag, c, self.mag_offset)
                job.k = magnitude >> 5
                job.fe = 0 if job.k == 511 else magnitude & 31
                _, job.step_g, job.step_h = self.step_fields()
                di, dq = job.d
                ui, uq = job.u
                pi = di * ui + dq * uq
                pq = dq * ui - di * uq
                shift = 15 + job.step_g
                job.inc_lo = (round_shift(pi * (32 - job.fe), shift),
                              round_shift(pq * (32 - job.fe), shift))
                job.inc_hi = (round_shift(pi * job.fe, shift),
                              round_shift(pq * job.fe, shift))
                if trace is not None and job.p + 2 >= 0:
                    trace({"kind": "d", "cycle": c, "p": job.p, "d": job.d,
                           "apply": job.apply, "leak": job.leak, "k": job.k,
                           "fe": job.fe, "u": job.u})
                if job.apply:
                    self.updates[c] = job

        # port B read of the pair
        if phase == 1:
            job = self.updates.get(c - 3)
            if job is not None:
                k1 = (job.k + 1) & 511
                job.low = (self.g_i[job.k], self.g_q[job.k])
                job.high = (self.g_i[k1], self.g_q[k1])

        # du from the pair before its write
        if phase == 2:
            job = self.updates.get(c - 8)
            if job is not None:
                low, high = job.low, job.high
                gi = low[0] + round_shift((high[0] - low[0]) * job.fe, 5)
                gq = low[1] + round_shift((high[1] - low[1]) * job.fe, 5)
                di, dq = job.d
                job.du = (saturate(round_shift(gi * di + gq * dq, 14), 16),
                          saturate(round_shift(gi * dq - gq * di, 14), 16))

        # xd line, xd(p - 3 + i) held in tp + 8 + i
        i = (c - 2) & 3
        job = self.updates.get(c - 8 - i)
        if job is not None:
            job.xd[i] = self._line_read(self.line_xd, c, self.xd_offset)

        # tap 3 - i holds its new value from tp + 11 + i
        i = c & 3
        tp = c - 10 - i
        job = self.updates.get(tp)
        if job is not None:
            j = 3 - i
            hi = self.h_i[j]
            hq = self.h_q[j]
            dui, duq = job.du
            xi, xq = job.xd[i]
            shift = 8 + job.step_h
            lk_i = lk_q = 0
            if j == 0 and job.leak:
                lk_i = toward(hi, H_UNITY) - hi
                lk_q = toward(hq, 0) - hq
            new_i = saturate(hi + round_shift(dui * xi + duq * xq, shift) + lk_i, 14)
            new_q = saturate(hq + round_shift(duq * xi - dui * xq, shift) + lk_q, 14)
            self.h_pending = (j, new_i, new_q)
            if trace is not None:
                trace({"kind": "h", "cycle": c + 1, "j": j, "value": (new_i, new_q),
                       "p": job.p, "du": job.du, "xd": job.xd[i]})
            if i == 3:
                del self.updates[tp]

    def _table_write(self, c):
        job = self.updates.get(c - 5)
        if job is None:
            return
        entries = [(job.k, job.low, job.inc_lo)]
        if job.k != 511:
            entries.append((job.k + 1, job.high, job.inc_hi))
        for n, old, inc in entries:
            gi = old[0] + inc[0]
            gq = old[1] + inc[1]
            if job.leak:
                gi += toward(old[0], GAIN_UNITY) - old[0]
                gq += toward(old[1], 0) - old[1]
            self.g_i[n] = saturate(gi, 16)
            self.g_q[n] = saturate(gq, 16)
            if self.trace is not None:
                self.trace({"kind": "table", "cycle": c, "entry": n,
                            "value": (self.g_i[n], self.g_q[n]), "p": job.p})

    # TRACE

    def _trace_cycle(self, c, e, ee):
        mag = self.mag[(c + 9) & 255]
        k = mag >> 5
        gk, gk1 = self.pair[(c + 7) & 255]
        s_i, s_q = self.estimate
        y = (round_shift(s_i, 13), round_shift(s_q, 13)) if c >= INIT_CYCLES else (0, 0)
        self.trace({
            "kind": "cycle",
            "cycle": c,
            "x": self.x,
            "xd": self.xd[(c + 17) & 255],
            "u": self.u[(c + 15) & 255],
            "mag": mag,
            "k": k,
            "fe": 0 if k == 511 else mag & 31,
            "gk": gk,
            "gk1": gk1,
            "g": self.g[(c + 5) & 255],
            "v": self.v[(c + 3) & 255],
            "S": self.estimate,
            "y": y,
            "r": self.r,
            "e": e,
            "ee": ee,
            "lane_ee": self.ee[(c - 2) & 3],
            "fz": self.fz[(c >> 2) & 63],
            "anchors": list(self.anchors),
        })
