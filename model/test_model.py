#!/usr/bin/env python3
# ======================================================================
# test_model.py  Self-checks of the reference model
# ======================================================================

import math
import os
import random
import sys
import traceback

# Single-threaded numerics keep the runs inside the machine's share, and
# no bytecode cache is left in the checkout.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.dont_write_bytecode = True

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from datapath import Unwrap, accept_markers, cordic, last_needed, measure, output_bins
from engine import (FFT_GAIN, KEPT, POINTS, STEP, TWIDDLE, Engine, FixedPoint, bitrev9, compress,
                    float_butterfly, float_fft, float_multiply, round_half_away, transform)
from replica import chirp, matched_filter, replica_spectrum

SEED        = 7
RAMP_STEP   = 300
RAMP_BINS   = 40
ANGLE_LIMIT = 2
ECHO_LEVEL  = 4000

# Over five times the noise left with floors at their mean (0.7 and 0.8 LSB rms)
FFT_LIMIT   = 4
CONV_LIMIT  = 5


def complex_array(values):
    return numpy.array([complex(re, im) for re, im in values])


def echo(samples, start, probe, level=ECHO_LEVEL):
    for m, value in enumerate(probe):
        re, im = samples[start + m]
        samples[start + m] = (re + int(round(level * value.real)),
                              im + int(round(level * value.imag)))


# ----------------------------------------------------------------------
# Mean of the floors
# ----------------------------------------------------------------------

# A halving loses 1/4 LSB a part on average and a twiddle multiply 1/2,
# except by T(0) and T(128), which are exact. The loss is the same for
# every input, so one run on zeros gives the offset of every output.

def mean_multiply(value, k):
    exact = all(part % 16384 == 0 for part in TWIDDLE[k])
    return float_multiply(value, k) - (0 if exact else 0.5 + 0.5j)


def mean_butterfly(u, v, rotate, scaled):
    upper, lower = float_butterfly(u, v, rotate, scaled)
    if scaled:
        return upper - (0.25 + 0.25j), lower - (0.25 + 0.25j)
    return upper, lower


def fft_offset(data=(0j,) * POINTS):
    return numpy.array(transform(data, mean_multiply, mean_butterfly))


def engine_offset(replica):
    order = [bitrev9(j) for j in range(POINTS)]
    product = fft_offset() * complex_array(replica) / 32768 - (0.5 + 0.5j)
    inverse = fft_offset([complex(v.imag, v.real) for v in product[order]])
    return numpy.array([complex(v.imag, v.real) for v in inverse[KEPT:]])


# ----------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------

def check_fft_rounding():
    generator = random.Random(SEED)
    offset = fft_offset()
    arith = FixedPoint(16)
    worst = raw = 0.0
    power = []
    for _ in range(8):
        natural = [(int(generator.gauss(0, 6000)), int(generator.gauss(0, 6000)))
                   for _ in range(POINTS)]
        transfer = [natural[bitrev9(j)] for j in range(POINTS)]
        result = complex_array(arith.fft(transfer))
        exact = numpy.fft.fft(complex_array(natural)) * FFT_GAIN
        error = result - exact - offset
        worst = max(worst, numpy.max(numpy.abs(error.real)), numpy.max(numpy.abs(error.imag)))
        raw = max(raw, numpy.max(numpy.abs((result - exact).real)),
                  numpy.max(numpy.abs((result - exact).imag)))
        power.append(numpy.mean(numpy.abs(error) ** 2) / 2)
    rms = math.sqrt(numpy.mean(power))
    ok = worst <= FFT_LIMIT and arith.saturations == 0
    return ok, "largest part error %.2f LSB (limit %d), %.2f rms, %.2f before the floor offset, " \
        "%d saturations" % (worst, FFT_LIMIT, rms, raw, arith.saturations)


def check_fft_structure():
    generator = numpy.random.default_rng(SEED)
    worst = 0.0
    for _ in range(4):
        natural = generator.standard_normal(POINTS) + 1j * generator.standard_normal(POINTS)
        transfer = [natural[bitrev9(j)] for j in range(POINTS)]
        result = numpy.array(float_fft(transfer))
        worst = max(worst, numpy.max(numpy.abs(result - numpy.fft.fft(natural) * FFT_GAIN)))

    identity = FixedPoint(16).multiply((-32768, 32767), 0) == (-32768, 32767)
    table = all(TWIDDLE[k] == (round_half_away(16384 * math.cos(2 * math.pi * k / POINTS)),
                               round_half_away(-16384 * math.sin(2 * math.pi * k / POINTS)))
                for k in range(POINTS))
    ok = worst < 1e-12 and identity and table
    return ok, "float error %.1e, T(0) identity %s, table %s" % (worst, identity, table)


def transcribed_fft(re, im, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    turn = 2 * numpy.pi * numpy.arange(POINTS) / POINTS
    cosine = 16384 * numpy.cos(turn)
    sine = -16384 * numpy.sin(turn)
    table_re = (numpy.sign(cosine) * numpy.floor(numpy.abs(cosine) + 0.5)).astype(numpy.int64)
    table_im = (numpy.sign(sine) * numpy.floor(numpy.abs(sine) + 0.5)).astype(numpy.int64)
    re = numpy.array(re, dtype=numpy.int64)
    im = numpy.array(im, dtype=numpy.int64)
    p = numpy.arange(POINTS)
    for stage in range(1, 10):
        h = 1 << (stage - 1)
        if stage in (3, 5, 7, 9):
            if stage == 9:
                index = numpy.where(p % 512 >= 256, p % 256, 0)
            else:
                e = (p % h) * numpy.array([0, 2, 1, 3])[(p % (4 * h)) // h]
                index = e * 512 // (4 * h)
            wr, wi = table_re[index], table_im[index]
            re, im = (numpy.clip((re * wr - im * wi) >> 14, low, high),
                      numpy.clip((re * wi + im * wr) >> 14, low, high))
        top = p[p % (2 * h) < h]
        ur, ui, vr, vi = re[top], im[top], re[top + h], im[top + h]
        if stage % 2 == 0:
            turned = top % h >= h // 2
            vr, vi = numpy.where(turned, vi, vr), numpy.where(turned, -vr, vi)
        if stage % 2 == 1:
            re[top], im[top] = (ur + vr) >> 1, (ui + vi) >> 1
            re[top + h], im[top + h] = (ur - vr) >> 1, (ui - vi) >> 1
        else:
            re[top], im[top] = numpy.clip(ur + vr, low, high), numpy.clip(ui + vi, low, high)
            re[top + h], im[top + h] = numpy.clip(ur - vr, low, high), numpy.clip(ui - vi, low, high)
    return re, im


def transcribed_engine(block, replica, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    order = numpy.array([bitrev9(j) for j in range(POINTS)])
    data = numpy.array(block, dtype=numpy.int64)[order] >> (16 - width)
    xr, xi = transcribed_fft(data[:, 0], data[:, 1], width)
    rr = numpy.array([value[0] for value in replica], dtype=numpy.int64)
    ri = numpy.array([value[1] for value in replica], dtype=numpy.int64)
    pr = numpy.clip((xr * rr - xi * ri) >> 15, low, high)
    pi = numpy.clip((xr * ri + xi * rr) >> 15, low, high)
    qi, qr = transcribed_fft(pi[order], pr[order], width)
    return list(zip(qr[128:].tolist(), qi[128:].tolist()))


def check_transcription():
    replica, _ = replica_spectrum(chirp())
    generator = random.Random(SEED)
    blocks = [
        [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
         for _ in range(POINTS)],
        [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
         for _ in range(POINTS)],
        [(int(generator.gauss(0, 3000)), int(generator.gauss(0, 3000))) for _ in range(POINTS)],
    ]
    differences = 0
    saturations = 0
    for width in (16, 14, 12):
        engine = Engine(replica, width)
        for block in blocks:
            differences += sum(a != b for a, b in zip(engine.block(block),
                                                      transcribed_engine(block, replica, width)))
        saturations += engine.arith.saturations
    ok = differences == 0 and saturations > 0
    return ok, "%d differing results over 9 blocks at W=16, 14, 12 (%d FFT saturations)" % (
        differences, saturations)


# ----------------------------------------------------------------------
# Overlap-save
# ----------------------------------------------------------------------

def check_overlap_save():
    probe = chirp()
    replica, gain = replica_spectrum(probe)
    response = matched_filter(probe)[:len(probe)]
    offset = engine_offset(replica)
    generator = random.Random(SEED)
    total = 4 * STEP + 300
    samples = [(int(generator.gauss(0, 2000)), int(generator.gauss(0, 2000))) for _ in range(total)]
    echo(samples, 200, probe)

    report = []
    ok = True
    for width in (16, 12):
        last = 4 * STEP - 1
        stream, engine = compress(samples, replica, width, last)
        shift = 16 - width
        reduced = numpy.array([complex(re >> shift, im >> shift) for re, im in samples])
        direct = numpy.convolve(reduced, response)[:last + 1] / (2 * gain)
        result = complex_array(stream)
        error = result - direct - offset[numpy.arange(last + 1) % STEP]
        worst = max(numpy.max(numpy.abs(error.real)), numpy.max(numpy.abs(error.imag)))
        peak = int(numpy.argmax(numpy.abs(result)))
        top = numpy.max(numpy.abs(numpy.concatenate((result.real, result.imag))))
        clipped = engine.arith.saturations + engine.product_saturations
        ok = ok and worst <= CONV_LIMIT and peak == 200 + 128 and clipped == 0
        report.append("W=%d error %.2f LSB peak %d of %d at %d" % (
            width, worst, top, (1 << (width - 1)) - 1, peak))
    return ok, ", ".join(report) + " (limit %d, echo at 200)" % CONV_LIMIT


def check_echo_bins():
    probe = chirp()
    replica, _ = replica_spectrum(probe)
    record_bins = 64
    markers = [300, 300 + 2 * record_bins + 3]
    total = last_needed(markers, record_bins) + STEP + 1
    flags = [0] * total
    for n in markers:
        flags[n] = 1

    # Gauge length 1 keeps both samples of the echo's peak in one bin. A
    # longer gauge lights bin b + G/2 about as brightly as bin b.
    misses = []
    for width in (16, 12):
        for b in (0, 1, 9, 40):
            samples = [(0, 0)] * total
            echo(samples, markers[1] + 2 * b, probe)
            records = measure(samples, flags, replica, record_bins, 1, width)[0]
            magnitudes = records[1].magnitudes
            found = magnitudes.index(max(magnitudes))
            if found != b:
                misses.append("W=%d echo at 2*%d in bin %d" % (width, b, found))
    return not misses, "echo at marker + 2b largest in bin b for b = 0, 1, 9, 40 at W=16, 12, " \
        "misses: %s" % (", ".join(misses) or "none")


# ----------------------------------------------------------------------
# CORDIC and unwrap
# ----------------------------------------------------------------------

def check_cordic():
    generator = random.Random(SEED)
    worst_angle = 0
    worst_size = 0.0
    for _ in range(5000):
        size = 2.0 ** generator.uniform(12, 33)
        angle = generator.uniform(-math.pi, math.pi)
        x = int(size * math.cos(angle))
        y = int(size * math.sin(angle))
        phase, magnitude = cordic(x, y)
        expected = round(math.atan2(y, x) * 4096 / (2 * math.pi))
        miss = (phase - expected + 2048) % 4096 - 2048
        worst_angle = max(worst_angle, abs(miss))
        expected_size = 1.646760258 * math.hypot(x, y) / 8
        worst_size = max(worst_size, abs(magnitude - expected_size) / (expected_size + 4096))
    ok = worst_angle <= ANGLE_LIMIT and worst_size < 1e-3
    return ok, "largest phase error %d LSB (limit %d), magnitude error %.1e" % (
        worst_angle, ANGLE_LIMIT, worst_size)


def check_unwrap():
    misses = 0
    for start, step in ((1900, RAMP_STEP), (-1700, -RAMP_STEP)):
        unwrap = Unwrap()
        for record in range(RAMP_BINS):
            truth = start + record * step
            phase = (truth + 2048) % 4096 - 2048
            unwrapped, fading = unwrap.update(0, phase, True)
            if unwrapped != truth % 65536 or fading != 0:
                misses += 1

    unwrap = Unwrap()
    unwrap.update(0, 100, True)
    held = [unwrap.update(0, -1000, False) for _ in range(20)]
    holds = all(value == 100 for value, _ in held)
    counts = [fading for _, fading in held] == [min(k + 1, 15) for k in range(20)]
    resumed = unwrap.update(0, 400, True) == (400, 0)
    first_weak = Unwrap().update(0, -5, False) == (65531, 1)

    ok = misses == 0 and holds and counts and resumed and first_weak
    return ok, "ramp misses %d, weak hold %s, fading count %s, resume %s, first weak %s" % (
        misses, holds, counts, resumed, first_weak)


# ----------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------

def marker_table(places, expected, record_bins):
    flags = [0] * 20000
    for samples in places.values():
        for n in samples:
            flags[n] = 1
    accepted, ignored, crowded = accept_markers(flags, record_bins)
    rows = [(name, all((n in accepted) == expected[name] for n in places[name]))
            for name in places]
    return rows, ignored, crowded


def spacing_rows(record_bins):
    places = {
        "first accepted":        [500],
        "exactly 2R accepted":   [500 + 2 * record_bins],
        "earlier ignored":       [500 + 4 * record_bins - 1],
        "at 2R+3 accepted":      [500 + 4 * record_bins + 3],
        "mid-record ignored":    [500 + 5 * record_bins],
    }
    expected = {
        "first accepted":        True,
        "exactly 2R accepted":   True,
        "earlier ignored":       False,
        "at 2R+3 accepted":      True,
        "mid-record ignored":    False,
    }
    rows, ignored, crowded = marker_table(places, expected, record_bins)
    return rows + [("ignored counted", len(ignored) == 2 and not crowded)]


def window_rows(record_bins, base=1000):
    # Markers 2R apart fill the window, and a marker one sample short of
    # 2R follows each of them without counting towards it.
    period = 2 * record_bins
    places = {
        "32 in the window accepted":        [base + period * k for k in range(32)],
        "short of 2R ignored":              [base + period * k + period - 1 for k in range(31)],
        "33rd in the window ignored":       [base + period * 32],
        "2,303 after the oldest ignored":   [base + 2303],
        "2,304 after the oldest accepted":  [base + 2304],
        "2,304 after the next accepted":    [base + period + 2304],
    }
    expected = {
        "32 in the window accepted":        True,
        "short of 2R ignored":              False,
        "33rd in the window ignored":       False,
        "2,303 after the oldest ignored":   False,
        "2,304 after the oldest accepted":  True,
        "2,304 after the next accepted":    True,
    }
    rows, ignored, crowded = marker_table(places, expected, record_bins)
    full = [base + period * 32, base + 2303]
    return rows + [("window ignored counted", len(ignored) == 33 and crowded == full)]


def check_markers():
    record_bins = 100
    rows = spacing_rows(record_bins) + window_rows(10)

    # Records from real samples
    probe = chirp()
    replica, _ = replica_spectrum(probe)
    generator = random.Random(SEED)
    total = 4000
    samples = [(int(generator.gauss(0, 4000)), int(generator.gauss(0, 4000))) for _ in range(total)]
    silent = measure(samples, [0] * total, replica, record_bins, 4, 16)[0] == []

    flags = [0] * total
    flags[0] = flags[2 * record_bins] = 1
    records = measure(samples, flags, replica, record_bins, 4, 16)[0]
    zero = [record.marker for record in records] == [0, 2 * record_bins]
    joined = records[1].samples[0] == records[0].samples[-1] + 2
    bins = output_bins(records, 1, 0)
    framing = [(last, first) for last, first, _ in bins if last or first] == \
        [(0, 1), (1, 0), (0, 1), (1, 0)]

    # One-bin records
    single = [0] * total
    single[300] = single[302] = 1
    one = output_bins(measure(samples, single, replica, 1, 4, 16)[0], 1, 0)
    one_bin = [(last, first) for last, first, _ in one] == [(1, 1), (1, 1)]

    table = rows + [("no marker no record", silent),
                    ("sample 0 accepted", zero), ("2R without a gap", joined),
                    ("tuser and tlast", framing), ("one-bin record", one_bin)]
    failed = [name for name, good in table if not good]
    return not failed, "%d rows, failed: %s" % (len(table), ", ".join(failed) or "none")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

CHECKS = [
    ("fft rounding against numpy.fft", check_fft_rounding),
    ("fft structure in floating point", check_fft_structure),
    ("engine against a transcription", check_transcription),
    ("overlap-save against convolution", check_overlap_save),
    ("echo on the marker in bin 0", check_echo_bins),
    ("cordic against atan2", check_cordic),
    ("unwrap of phase ramps", check_unwrap),
    ("marker acceptance table", check_markers),
]


def main():
    passed = failed = 0
    for name, check in CHECKS:
        try:
            ok, detail = check()
        except Exception:
            ok, detail = False, traceback.format_exc().strip().splitlines()[-1]
        print("%s  %-34s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
