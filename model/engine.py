# ======================================================================
# engine.py  Pulse-compression engine, bit-exact
# ======================================================================

import cmath
import math

POINTS  = 512
STAGES  = 9
KEPT    = 128
STEP    = 384
HISTORY = 128


def bitrev9(index):
    result = 0
    for _ in range(STAGES):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def make_twiddles():
    table = []
    for k in range(POINTS):
        angle = 2.0 * math.pi * k / POINTS
        parts = (16384.0 * math.cos(angle), -16384.0 * math.sin(angle))

        # A part this close to a half could round either way in floating
        # point, so refuse it rather than guess.
        for part in parts:
            if abs(abs(part - math.floor(part)) - 0.5) < 1e-6:
                raise ValueError("twiddle %d lies on a rounding tie" % k)
        table.append(tuple(round_half_away(part) for part in parts))
    return table


TWIDDLE = make_twiddles()

# Odd stages halve and even stages saturate, for a gain of 1/32
SCALED_STAGES = (1, 3, 5, 7, 9)
FFT_GAIN      = 1 / 32


# ----------------------------------------------------------------------
# Transform structure
# ----------------------------------------------------------------------

def stage_twiddles(stage):
    span = 1 << (stage - 1)
    pairs = []
    if stage in (3, 5, 7):
        for p in range(POINTS):
            c = (p % (4 * span)) // span
            i = p % span
            e = i * (0, 2, 1, 3)[c]
            pairs.append((p, e * POINTS // (4 * span)))
    elif stage == 9:
        for p in range(POINTS):
            pairs.append((p, p % 256 if p % POINTS >= 256 else 0))
    return [(p, k) for p, k in pairs if k != 0]


def stage_butterflies(stage):
    span = 1 << (stage - 1)
    triples = []
    for p in range(POINTS):
        if p % (2 * span) < span:
            rotate = stage % 2 == 0 and p % span >= span // 2
            triples.append((p, p + span, rotate, stage in SCALED_STAGES))
    return triples


TWIDDLE_STEPS   = {stage: stage_twiddles(stage) for stage in range(1, STAGES + 1)}
BUTTERFLY_STEPS = {stage: stage_butterflies(stage) for stage in range(1, STAGES + 1)}


def transform(data, multiply, butterfly):
    a = list(data)
    for stage in range(1, STAGES + 1):
        for p, k in TWIDDLE_STEPS[stage]:
            a[p] = multiply(a[p], k)
        for p, q, rotate, scaled in BUTTERFLY_STEPS[stage]:
            a[p], a[q] = butterfly(a[p], a[q], rotate, scaled)
    return a


# ----------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------

def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


class FixedPoint:
    def __init__(self, width):
        self.width = width
        self.saturations = 0

    def clip(self, value):
        result = saturate(value, self.width)
        if result != value:
            self.saturations += 1
        return result

    def multiply(self, value, k):
        re, im = value
        tr, ti = TWIDDLE[k]
        return (self.clip((re * tr - im * ti) >> 14),
                self.clip((re * ti + im * tr) >> 14))

    def butterfly(self, u, v, rotate, scaled):
        ur, ui = u
        vr, vi = v
        if rotate:
            vr, vi = vi, -vr
        if scaled:
            return (((ur + vr) >> 1, (ui + vi) >> 1),
                    ((ur - vr) >> 1, (ui - vi) >> 1))
        return ((self.clip(ur + vr), self.clip(ui + vi)),
                (self.clip(ur - vr), self.clip(ui - vi)))

    def fft(self, data):
        return transform(data, self.multiply, self.butterfly)


def float_multiply(value, k):
    return value * cmath.exp(-2j * math.pi * k / POINTS)


def float_butterfly(u, v, rotate, scaled):
    if rotate:
        v = -1j * v
    if scaled:
        return (u + v) / 2, (u - v) / 2
    return u + v, u - v


def float_fft(data):
    return transform(data, float_multiply, float_butterfly)


# ----------------------------------------------------------------------
# Engine block
# ----------------------------------------------------------------------

def pack_word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


class Engine:
    def __init__(self, replica, width=16):
        if not 12 <= width <= 16:
            raise ValueError("FFT_WIDTH %d outside 12 to 16" % width)
        self.replica = list(replica)
        self.width = width
        self.arith = FixedPoint(width)
        self.product_saturations = 0

    def replica_multiply(self, value, k):
        xr, xi = value
        rr, ri = self.replica[k]
        re = (xr * rr - xi * ri) >> 15
        im = (xr * ri + xi * rr) >> 15
        result = (saturate(re, self.width), saturate(im, self.width))
        if result != (re, im):
            self.product_saturations += 1
        return result

    def transfer_order(self, block):
        return [block[bitrev9(j)] for j in range(POINTS)]

    def block(self, block):
        # Forward pass
        shift = 16 - self.width
        forward_in = [(re >> shift, im >> shift) for re, im in self.transfer_order(block)]
        spectrum = self.arith.fft(forward_in)

        # Replica multiply
        product = [self.replica_multiply(spectrum[k], k) for k in range(POINTS)]

        # Inverse pass, I and Q exchanged at both ends
        inverse_in = [(im, re) for re, im in self.transfer_order(product)]
        inverse_out = self.arith.fft(inverse_in)
        return [(im, re) for re, im in inverse_out[KEPT:]]


# ----------------------------------------------------------------------
# Framer and reassembly
# ----------------------------------------------------------------------

def frame(samples, index):
    base = STEP * index - HISTORY
    block = []
    for m in range(POINTS):
        n = base + m
        if n < 0:
            block.append((0, 0))
        elif n < len(samples):
            block.append(samples[n])
        else:
            raise IndexError("block %d needs sample %d of %d" % (index, n, len(samples)))
    return block


def compress(samples, replica, width, last):
    engine = Engine(replica, width)
    stream = []
    for index in range(last // STEP + 1):
        stream.extend(engine.block(frame(samples, index)))
    return stream[:last + 1], engine
