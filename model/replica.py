#!/usr/bin/env python3
# ======================================================================
# replica.py  Probe chirp and its replica spectrum
# ======================================================================

import argparse
import math
import sys

import numpy

from engine import POINTS, pack_word, round_half_away

CHIRP_LENGTH = 129


def chirp(low=-0.45, high=0.45, length=CHIRP_LENGTH):
    samples = []
    sweep = (high - low) / (length - 1)
    for n in range(length):
        turns = low * n + 0.5 * sweep * n * n
        samples.append(complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns)))
    return samples


def matched_filter(probe):
    taps = len(probe) - 1
    response = numpy.zeros(POINTS, dtype=complex)
    for m in range(taps + 1):
        response[m] = probe[taps - m].conjugate()
    return response


def replica_spectrum(probe):
    spectrum = numpy.fft.fft(matched_filter(probe))
    largest = max(numpy.max(numpy.abs(spectrum.real)), numpy.max(numpy.abs(spectrum.imag)))

    # The gain puts the largest part exactly on 32767, the top of Q1.15.
    gain = largest * 32768.0 / 32767.0
    replica = []
    for value in spectrum * 32768.0 / gain:
        re = max(-32768, min(32767, round_half_away(value.real)))
        im = max(-32768, min(32767, round_half_away(value.imag)))
        replica.append((re, im))
    return replica, gain


def write_replica(path, replica):
    with open(path, "w") as handle:
        for re, im in replica:
            handle.write("%08x\n" % pack_word(re, im))


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the replica spectrum of a linear chirp.")
    parser.add_argument("--low", type=float, default=-0.45, help="start frequency, cycles a sample")
    parser.add_argument("--high", type=float, default=0.45, help="stop frequency, cycles a sample")
    parser.add_argument("--output", default="replica.hex")
    options = parser.parse_args(arguments)

    replica, gain = replica_spectrum(chirp(options.low, options.high))
    write_replica(options.output, replica)
    print("replica written to %s, gain %.6f" % (options.output, gain))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
