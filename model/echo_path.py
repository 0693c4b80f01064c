import random

from echo_model import INIT_CYCLES

# Arithmetic here is plain float +, -, * and / so that every platform draws the same samples.

INPUT_TAPS = (1.0, 0.3 - 0.2j, -0.1 + 0.05j)
OUTPUT_TAPS = (0.5, -0.2 + 0.1j, 0.12, -0.06 - 0.03j, 0.03, -0.015 + 0.01j)
COMPRESSION = (-0.08 + 0.04j, -0.02 - 0.01j)
FULL_SCALE = 2047

# Transmit-to-receive lag that the canceller's tap 0 sees at zero bulk delay
CANCELLER_LAG = 19


def clamp12(x):
    return -2048 if x < -2048 else 2047 if x > 2047 else x


def nearest(x):
    n = int(x)
    if x - n >= 0.5:
        return n + 1
    if n - x > 0.5:
        return n - 1
    return n


class EchoPath:
    """Wiener-Hammerstein echo: input FIR, envelope-dependent complex gain, output FIR."""

    def __init__(self, lag, input_taps=INPUT_TAPS, output_taps=OUTPUT_TAPS,
                 compression=COMPRESSION, gain=1.0, reference=FULL_SCALE):
        self.lag = lag
        self.input_taps = input_taps
        self.output_taps = output_taps
        self.compression = compression
        self.gain = gain
        self.reference = reference
        self.depth = lag + len(input_taps) + len(output_taps)
        self.tx = [0j] * self.depth
        self.z = [0j] * len(output_taps)
        self.position = 0

    def nonlinear(self, z):
        power = (z.real * z.real + z.imag * z.imag) / (self.reference * self.reference)
        c1, c2 = self.compression
        return z * (1 + c1 * power + c2 * power * power)

    def push(self, tx):
        """Take the transmit sample of one cycle and return the noiseless echo of that cycle."""
        self.tx[self.position % self.depth] = tx
        z = 0j
        for j, a in enumerate(self.input_taps):
            z += a * self.tx[(self.position - self.lag - j) % self.depth]
        self.z[self.position % len(self.z)] = self.nonlinear(z)
        echo = 0j
        for k, b in enumerate(self.output_taps):
            echo += b * self.z[(self.position - k) % len(self.z)]
        self.position += 1
        return echo * self.gain


class Stimulus:
    """Port inputs of every cycle: random transmit samples and their echo plus noise."""

    def __init__(self, seed=1, level=600, noise=2, delay=0, extra_lag=2,
                 full_scale=False, path=None, start=INIT_CYCLES):
        self.random = random.Random(seed)
        self.level = level
        self.noise = noise
        self.full_scale = full_scale
        self.start = start
        self.path = path or EchoPath(CANCELLER_LAG + delay + extra_lag)
        self.cycle = 0

    def transmit(self):
        if self.full_scale:
            pick = self.random.getrandbits(2)
            return (FULL_SCALE if pick & 1 else -FULL_SCALE,
                    FULL_SCALE if pick & 2 else -FULL_SCALE)
        third = self.level
        draw = self.random.randint
        return (clamp12(draw(-third, third) + draw(-third, third) + draw(-third, third)),
                clamp12(draw(-third, third) + draw(-third, third) + draw(-third, third)))

    def next(self):
        """Return (tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q) for the next cycle."""
        active = self.cycle >= self.start
        tx = self.transmit() if active else (0, 0)
        echo = self.path.push(complex(tx[0], tx[1]))
        draw = self.random.randint
        rx_i = clamp12(nearest(echo.real) + draw(-self.noise, self.noise))
        rx_q = clamp12(nearest(echo.imag) + draw(-self.noise, self.noise))
        self.cycle += 1
        return (1 if active else 0, tx[0], tx[1], 1, rx_i, rx_q)
