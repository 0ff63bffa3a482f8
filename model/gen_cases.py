#!/usr/bin/env python3
# ======================================================================
# gen_cases.py  Test vectors for the top and the engine
# ======================================================================

import argparse
import math
import os
import random
import re
import sys

# Single-threaded numerics keep the runs inside the machine's share, and
# no bytecode cache is left in the checkout.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.dont_write_bytecode = True

from datapath import (FADING_MAX, FIELD_MAX, IN_FLIGHT, WINDOW, accept_markers, last_needed,
                      measure, output_bins)
from engine import HISTORY, POINTS, Engine, bitrev9, pack_word
from replica import chirp, replica_spectrum, write_replica
from stimulus import Fade, Fibre, Zone, synthesize

ROOT     = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRAIL    = 2600
COMMAND  = "python3 model/gen_cases.py"


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def read_width(override):
    if override is not None:
        return override, "--width"
    source = os.path.join(ROOT, "rtl", "pc_engine.v")
    if not os.path.exists(source):
        return 16, "default"
    with open(source) as handle:
        match = re.search(r"parameter\s+(?:integer\s+)?FFT_WIDTH\s*=\s*(\d+)", handle.read())
    if match is None:
        raise SystemExit("rtl/pc_engine.v has no FFT_WIDTH parameter")
    return int(match.group(1)), "rtl/pc_engine.v"


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def fitting_shift(magnitudes, clamp_share):
    top = quantile(magnitudes, 1.0 - clamp_share)
    shift = 0
    while top >> shift > FIELD_MAX:
        shift += 1
    return shift


def schedule(first, offsets, record_bins):
    markers = [first]
    last = first
    for offset in offsets:
        markers.append(last + offset)
        if offset >= 2 * record_bins:
            last += offset
    return markers


def cycle(periods, count):
    return [periods[i % len(periods)] for i in range(count)]


# ----------------------------------------------------------------------
# Claims made by the case summaries
# ----------------------------------------------------------------------

class Run:
    def __init__(self, case, accepted, crowded, records, bins, shift):
        self.case = case
        self.accepted = accepted
        self.crowded = crowded
        self.records = records
        self.bins = bins
        self.shift = shift


def back_to_back(run):
    period = 2 * run.case.record_bins
    return any(b - a == period for a, b in zip(run.accepted, run.accepted[1:]))


def window_claims(run):
    accepted = set(run.accepted)
    reopened = [n for n in run.accepted if n - WINDOW in accepted and
                sum(1 for m in run.accepted if n - WINDOW <= m < n) == IN_FLIGHT]
    late = run.accepted[0] + WINDOW - 1
    return [
        ("records back to back", back_to_back(run)),
        ("more than 32 markers in 2,304 samples", densest(run.case.markers) > IN_FLIGHT),
        ("marker ignored by the window alone", bool(run.crowded)),
        ("marker 2,303 after the first accepted ignored", late in run.crowded),
        ("marker 2,304 after the oldest of 32 accepted", bool(reopened)),
    ]


def spacing_claims(run):
    return [("records back to back", back_to_back(run))]


def largest_claims(meeting):
    def claims(run):
        places = [record.magnitudes.index(max(record.magnitudes)) for record in run.records]
        return [("bin %d largest in every record" % meeting, set(places) == {meeting})]
    return claims


def clamped_claims(meeting):
    def claims(run):
        clamped = [record.magnitudes[meeting] >> run.shift > FIELD_MAX for record in run.records]
        return [("bin %d clamped in every record" % meeting, all(clamped))]
    return claims


def fading_claims(run):
    counts = {}
    for index, (_, _, data) in enumerate(run.bins):
        counts.setdefault(index % run.case.record_bins, []).append(data >> 28)
    recovered = [b for b, series in counts.items()
                 if FADING_MAX in series and 0 in series[series.index(FADING_MAX):]]
    return [("a bin counts to %d and recovers" % FADING_MAX, bool(recovered))]


def start_claims(run):
    return [("marker on sample 0 accepted", run.accepted[0] == 0)]


def densest(markers):
    return max(sum(1 for m in markers if n - WINDOW < m <= n) for n in markers)


# ----------------------------------------------------------------------
# Top cases
# ----------------------------------------------------------------------

class TopCase:
    def __init__(self, name, summary, record_bins, gauge_length, markers, fibre,
                 noise=0.02, weak_share=0.05, clamp_share=0.0, seed=1, claims=None):
        self.name = name
        self.summary = summary
        self.record_bins = record_bins
        self.gauge_length = gauge_length
        self.markers = markers
        self.fibre = fibre
        self.noise = noise
        self.weak_share = weak_share
        self.clamp_share = clamp_share
        self.seed = seed
        self.claims = claims


def zone(start, end, step, gauge_length, swing=0.0, period=8.0):
    # A zone is given by its phase step across one gauge length, in turns
    # a pulse, because that is the step the unwrapped bins follow.
    width = end - start
    return Zone(start, end, step * width / gauge_length, swing * width / gauge_length, period)


def top_cases():
    cases = []

    bins = 4096
    markers = [64, 64 + 2 * bins, 64 + 4 * bins]
    fibre = Fibre(2 * bins - 129, seed=11, drift=2.37,
                  zones=[zone(900, 1500, 0.38, 16), zone(3000, 3300, -0.31, 16),
                         zone(5000, 6600, 0.12, 16, swing=0.2, period=3.0)],
                  reflectors=[(700, 9.0), (4100, 7.0), (7000, 10.0)])
    cases.append(TopCase(
        "workload", "Three back-to-back records of 4,096 bins over a strained fibre.",
        bins, 16, markers, fibre, seed=12, claims=spacing_claims))

    bins = 1000
    markers = schedule(100, [2 * bins - 1, 2 * bins, 2 * bins + 1, 2 * bins + 2,
                             2 * bins + 3, 2 * bins + 4], bins)
    fibre = Fibre(1900, seed=21, drift=0.9, zones=[zone(300, 900, 0.3, 8)])
    cases.append(TopCase(
        "markers", "Marker periods 2R-1 (ignored) and 2R to 2R+4 at RECORD_BINS 1,000.",
        bins, 8, markers, fibre, seed=22, claims=spacing_claims))

    # Two bursts one window apart
    for bins in (1, 2, 3):
        periods = [2 * bins - 1, 2 * bins, 2 * bins + 1]
        burst = schedule(150, cycle(periods, 60), bins)
        markers = burst + [burst[0] + WINDOW - 1] + [n + WINDOW for n in burst]
        fibre = Fibre(2 * bins, seed=30 + bins, drift=0.17)
        cases.append(TopCase(
            "small_r%d" % bins,
            "Records of %d bin%s in two bursts of markers at periods 2R-1, 2R and 2R+1 in "
            "turn. Each period counts from the last marker that the 2R spacing alone would "
            "accept, so a marker one sample short of 2R is followed one sample later by one "
            "at 2R. The first 32 accepted markers of a burst fill the window and its later "
            "markers are ignored. A marker 2,303 samples after the first accepted one is "
            "ignored, and the second burst repeats the first 2,304 samples later, so each of "
            "its markers comes exactly 2,304 samples after its counterpart."
            % (bins, "" if bins == 1 else "s"),
            bins, 4, markers, fibre, weak_share=0.25, seed=40 + bins, claims=window_claims))

    # The two reflectors one gauge apart give the largest bin of gauge1 and
    # the clamped bin of gauge200.
    bins = 512
    for length, first, clamp_share in ((1, 300, 0.0), (200, 10, 0.004)):
        markers = schedule(first, [1024, 1025, 1030, 1024], bins)
        fibre = Fibre(1000, seed=50 + length, drift=1.4,
                      zones=[zone(200, 500, 0.27, length), zone(600, 800, -0.2, length)],
                      reflectors=[(350, 9.0), (350 + length, 11.0), (900, 10.0)])
        meeting = (350 + length) // 2
        summary = "GAUGE_LENGTH %d with records of 512 bins. Reflectors on fibre positions " \
            "350 and %d meet in bin %d, " % (length, 350 + length, meeting)
        if clamp_share:
            summary += "whose magnitude is clamped at 4,095 in every record."
            claims = clamped_claims(meeting)
        else:
            summary += "which holds the largest magnitude of every record."
            claims = largest_claims(meeting)
        cases.append(TopCase(
            "gauge%d" % length, summary, bins, length, markers, fibre, weak_share=0.1,
            clamp_share=clamp_share, seed=60 + length, claims=claims))

    bins = 128
    markers = schedule(200, cycle([256, 257, 258, 259], 23), bins)
    fibre = Fibre(250, seed=71, drift=0.6, zones=[zone(20, 240, 0.15, 8, swing=0.1, period=5.0)],
                  fades=[Fade(40, 80, range(3, 9)), Fade(120, 160, range(2, 22)),
                         Fade(200, 220, (0, 10))])
    cases.append(TopCase(
        "weak", "Fading scatterers that turn bins weak for some records and strong again.",
        bins, 8, markers, fibre, noise=0.01, weak_share=0.2, seed=72, claims=fading_claims))

    bins = 300
    markers = [0, 600, 1201, 1900]
    fibre = Fibre(580, seed=81, drift=1.1, zones=[zone(100, 400, 0.25, 160)])
    cases.append(TopCase(
        "start0", "Marker on sample 0, so the first record meets the zero history.",
        bins, 160, markers, fibre, weak_share=0.1, seed=82, claims=start_claims))

    return cases


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_params(folder, values):
    values = list(values) + [0] * (16 - len(values))
    write_lines(os.path.join(folder, "params.hex"), values, 8)


def part_rms(values):
    return math.sqrt(sum(re * re + im * im for re, im in values) / (2.0 * len(values)))


def part_peak(values):
    return max(max(abs(re), abs(im)) for re, im in values)


def write_top_case(case, probe, replica, gain, width, folder):
    # Markers and samples
    record_bins = case.record_bins
    flags = [0] * (max(case.markers) + 1)
    for n in case.markers:
        flags[n] = 1
    accepted, _, crowded = accept_markers(flags, record_bins)
    total = last_needed(accepted, record_bins) + 1 + TRAIL
    flags += [0] * (total - len(flags))
    samples = synthesize(total, accepted, case.fibre, probe, case.noise, case.seed, gain)

    # Model run and settings
    records, ignored, stream, engine = measure(samples, flags, replica, record_bins,
                                               case.gauge_length, width)
    magnitudes = [m for record in records for m in record.magnitudes]
    threshold = max(1, quantile(magnitudes, case.weak_share))
    shift = fitting_shift(magnitudes, case.clamp_share)
    bins = output_bins(records, threshold, shift)

    # A summary that no longer holds stops the run
    run = Run(case, accepted, crowded, records, bins, shift)
    claims = case.claims(run) if case.claims else []
    broken = [claim for claim, holds in claims if not holds]
    if broken:
        raise SystemExit("%s: %s no longer holds" % (case.name, ", ".join(broken)))

    # Vector files
    os.makedirs(folder, exist_ok=True)
    write_params(folder, [record_bins, case.gauge_length, threshold, shift, total, len(bins),
                          len(records), len(ignored), len(records), width])
    write_lines(os.path.join(folder, "adc.hex"),
                [(flags[n] << 32) | pack_word(*samples[n]) for n in range(total)], 9)
    write_replica(os.path.join(folder, "replica.hex"), replica)
    write_lines(os.path.join(folder, "bins.hex"),
                [(last << 33) | (first << 32) | data for last, first, data in bins], 9)
    write_lines(os.path.join(folder, "bin_sample.hex"),
                [n for record in records for n in record.samples], 8)

    # Figures over the samples that the records use
    used = sorted({n + k for record in records for n in record.samples for k in (0, 1)})
    figures = {
        "samples": total, "records": len(records), "ignored": len(ignored),
        "crowded": len(crowded), "densest": densest(case.markers), "bins": len(bins),
        "threshold": threshold, "shift": shift,
        "weak": sum(1 for m in magnitudes if m < threshold),
        "fading": max(data >> 28 for _, _, data in bins),
        "clamped": sum(1 for m in magnitudes if m >> shift > FIELD_MAX),
        "x_rms": round(part_rms([samples[n - HISTORY] for n in used])),
        "x_peak": part_peak(samples),
        "y_rms": round(part_rms([stream[n] for n in used])),
        "y_peak": part_peak(stream),
        "fft_sat": engine.arith.saturations, "product_sat": engine.product_saturations,
    }
    write_top_readme(case, folder, width, accepted, figures)
    return figures


def write_top_readme(case, folder, width, accepted, figures):
    if len(case.markers) <= 12:
        listed = "Markers are on samples %s." % ", ".join(
            "%d%s" % (n, "" if n in accepted else " (ignored)") for n in case.markers)
    else:
        listed = "The %d markers start on sample %d." % (len(case.markers), case.markers[0])

    rows = [
        ("RECORD_BINS", "%d" % case.record_bins),
        ("GAUGE_LENGTH", "%d" % case.gauge_length),
        ("AMP_THRESHOLD", "%d" % figures["threshold"]),
        ("MAG_SHIFT", "%d" % figures["shift"]),
        ("FFT_WIDTH", "%d" % width),
        ("Samples", "%d" % figures["samples"]),
        ("Markers", "%d" % len(case.markers)),
        ("Most markers in 2,304 samples", "%d" % figures["densest"]),
        ("Accepted markers (records)", "%d" % figures["records"]),
        ("Ignored markers", "%d" % figures["ignored"]),
        ("Ignored by the window alone", "%d" % figures["crowded"]),
        ("Expected bins", "%d" % figures["bins"]),
        ("Weak bins", "%d" % figures["weak"]),
        ("Largest fading count", "%d" % figures["fading"]),
        ("Clamped magnitudes", "%d" % figures["clamped"]),
        ("Input rms a part", "%d" % figures["x_rms"]),
        ("Input largest part", "%d" % figures["x_peak"]),
        ("y[n] rms a part", "%d" % figures["y_rms"]),
        ("y[n] largest part", "%d" % figures["y_peak"]),
        ("FFT saturations", "%d" % figures["fft_sat"]),
        ("Product saturations", "%d" % figures["product_sat"]),
    ]
    text = [title(case.name), "",
            case.summary + " " + listed + " "
            "The samples carry a modelled fibre echo of the probe chirp with receiver noise. "
            "They end {:,} samples after the last sample that an expected bin needs.".format(TRAIL),
            "",
            "Input levels are taken over the samples from each accepted marker to "
            "2 * RECORD_BINS samples after it, and levels of y[n] over the samples that the "
            "records use. Saturations count the parts that the engine clips, and clamped "
            "magnitudes the bins whose field is held at 4,095.", ""]
    text += section("1 Settings", "The case is configured and sized as follows.", rows)
    text += generation_section("2 Generation", width)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text))


# ----------------------------------------------------------------------
# Engine cases
# ----------------------------------------------------------------------

def tone(amplitude, cycles, phase=0.0):
    return [amplitude * complex(math.cos(2 * math.pi * (cycles * m / POINTS + phase)),
                                math.sin(2 * math.pi * (cycles * m / POINTS + phase)))
            for m in range(POINTS)]


def to_words(values):
    return [(max(-32768, min(32767, int(round(v.real)))),
             max(-32768, min(32767, int(round(v.imag))))) for v in values]


def impulse_blocks():
    places = [
        ("Impulse at position 128", {128: (32767, 0)}),
        ("Impulses at positions 0 and 511", {0: (0, -32768), 511: (-32768, 0)}),
        ("Full-scale pair at 200 and 201", {200: (-32768, -32768), 201: (32767, 32767)}),
        ("Three impulses, one in the history", {383: (12345, -23456), 5: (-777, 999), 450: (1, -1)}),
    ]
    return [(text, [place.get(m, (0, 0)) for m in range(POINTS)]) for text, place in places]


def square(value):
    return 32767 if value >= 0 else -32768


def tone_blocks():
    # An on-bin tone grows to 16 times its amplitude, so 1,900 is the
    # largest round level that stays clear of saturation. The square tone
    # sits on bin 318, where the replica is largest, and its phase is the
    # one that also saturates a product.
    corners = [(square(v.real), square(v.imag)) for v in tone(1, 318, 3 / 32)]
    return [
        ("Tone on bin 37, amplitude 1,900", to_words(tone(1900, 37))),
        ("Tone at bin 100.3, amplitude 1,900", to_words(tone(1900, 100.3, 0.1))),
        ("Full-scale square tone on bin 318", corners),
        ("Tones on bins -201 and 17.5, amplitudes 1,100 and 800",
         to_words([a + b for a, b in zip(tone(1100, -201), tone(800, 17.5, 0.3))])),
    ]


def random_blocks():
    generator = random.Random(91)
    full = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
            for _ in range(POINTS)]
    normal = to_words([complex(generator.gauss(0, 8000), generator.gauss(0, 8000))
                       for _ in range(POINTS)])
    corners = [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
               for _ in range(POINTS)]
    small = [(generator.randint(-64, 63), generator.randint(-64, 63)) for _ in range(POINTS)]
    return [("Uniform over the full range", full), ("Gaussian, 8,000 rms a part", normal),
            ("Random full-scale corners", corners), ("Uniform from -64 to 63", small)]


ENGINE_CASES = [
    ("engine_impulse", "Single and paired impulses, including history positions and full scale.",
     impulse_blocks),
    ("engine_tone", "On-bin and off-bin tones, a full-scale square tone and a two-tone block.",
     tone_blocks),
    ("engine_random", "Uniform full-range, Gaussian, random corner and near-zero samples.",
     random_blocks),
]


def write_engine_case(name, summary, blocks, replica, width, folder):
    engine = Engine(replica, width)
    transfer = []
    results = []
    rows = []
    for number, (content, block) in enumerate(blocks):
        fft_before = engine.arith.saturations
        product_before = engine.product_saturations
        transfer.extend(pack_word(*block[bitrev9(j)]) for j in range(POINTS))
        output = engine.block(block)
        results.extend(pack_word(*value) for value in output)
        rows.append(("%d" % number, content, "%d" % part_peak(output),
                     "%d" % (engine.arith.saturations - fft_before),
                     "%d" % (engine.product_saturations - product_before)))

    os.makedirs(folder, exist_ok=True)
    write_params(folder, [len(blocks), width])
    write_replica(os.path.join(folder, "replica.hex"), replica)
    write_lines(os.path.join(folder, "blocks.hex"), transfer, 8)
    write_lines(os.path.join(folder, "results.hex"), results, 8)

    text = [title(name), "",
            summary + " Every block goes through the engine with the chirp replica loaded, at "
            "FFT_WIDTH %d. blocks.hex holds 512 words a block in transfer order and results.hex "
            "the 384 kept results a block." % width, ""]
    text += table("1 Blocks", "The blocks are listed below. Saturations count the parts that "
                  "the engine clips, and the largest result is taken over both parts.",
                  ("Block", "Content", "Largest result", "FFT saturations", "Product saturations"),
                  rows)
    text += generation_section("2 Generation", width)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text))
    return {"blocks": len(blocks), "fft_sat": engine.arith.saturations,
            "product_sat": engine.product_saturations}


# ----------------------------------------------------------------------
# Case documents
# ----------------------------------------------------------------------

def title(text):
    rule = "=" * len(text)
    return "%s\n%s\n%s" % (rule, text, rule)


def table(heading, sentence, header, rows):
    widths = [max(len(row[i]) for row in [header] + list(rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [heading, "=" * len(heading), "", sentence, "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def section(heading, sentence, rows):
    return table(heading, sentence, ("Setting", "Value"), rows)


def generation_section(heading, width):
    return [heading, "=" * len(heading), "",
            "The files were written by ``model/gen_cases.py`` with the command "
            "``%s`` from the repository root, at FFT_WIDTH %d. They are rewritten whenever "
            "the command runs, so they are never edited by hand." % (COMMAND, width), ""]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(description="Write the Rosebud-DAS test cases.")
    parser.add_argument("--width", type=int, default=None, help="FFT_WIDTH, 12 to 16")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--case", action="append", help="write only this case")
    options = parser.parse_args(arguments)

    width, origin = read_width(options.width)
    if not 12 <= width <= 16:
        raise SystemExit("FFT_WIDTH %d outside 12 to 16" % width)
    print("FFT_WIDTH %d from %s, cases in %s" % (width, origin, options.output))
    probe = chirp()
    replica, gain = replica_spectrum(probe)

    names = [case.name for case in top_cases()] + [case[0] for case in ENGINE_CASES]
    unknown = set(options.case or ()) - set(names)
    if unknown:
        raise SystemExit("unknown case: %s" % ", ".join(sorted(unknown)))

    def wanted(name):
        return not options.case or name in options.case

    columns = ("samples", "records", "ignored", "crowded", "densest", "bins", "threshold", "shift",
               "weak", "fading", "clamped", "x_rms", "x_peak", "y_rms", "y_peak", "fft_sat",
               "product_sat")
    print("%-15s" % "case" + "".join("%12s" % column for column in columns))
    for case in top_cases():
        if wanted(case.name):
            folder = os.path.join(options.output, case.name)
            figures = write_top_case(case, probe, replica, gain, width, folder)
            print("%-15s" % case.name + "".join("%12s" % figures[column] for column in columns))

    columns = ("blocks", "fft_sat", "product_sat")
    print("%-15s" % "engine case" + "".join("%12s" % column for column in columns))
    for name, summary, maker in ENGINE_CASES:
        if wanted(name):
            folder = os.path.join(options.output, name)
            figures = write_engine_case(name, summary, maker(), replica, width, folder)
            print("%-15s" % name + "".join("%12s" % figures[column] for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
