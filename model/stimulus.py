# ======================================================================
# stimulus.py  Backscatter samples from a modelled fibre
# ======================================================================

import math
import random

import numpy

FULL_SCALE = 32767


class Zone:
    def __init__(self, start, end, turns=0.0, swing=0.0, period=8.0):
        self.start = start
        self.end = end
        self.turns = turns
        self.swing = swing
        self.period = period

    def ramp(self, positions):
        return numpy.clip((positions - self.start) / float(self.end - self.start), 0.0, 1.0)

    def shift(self, pulse):
        return self.turns * pulse + self.swing * math.sin(2 * math.pi * pulse / self.period)


class Fade:
    def __init__(self, start, end, pulses, level=0.02):
        self.start = start
        self.end = end
        self.pulses = set(pulses)
        self.level = level


class Fibre:
    def __init__(self, length, seed, drift=0.0, zones=(), fades=(), reflectors=()):
        self.length = length
        self.drift = drift
        self.zones = list(zones)
        self.fades = list(fades)
        self.positions = numpy.arange(length, dtype=float)

        generator = random.Random(seed)
        scatter = [complex(generator.gauss(0.0, 1.0), generator.gauss(0.0, 1.0))
                   for _ in range(length)]
        self.scatter = numpy.array(scatter) / math.sqrt(2.0)
        for position, strength in reflectors:
            self.scatter[position] += strength * numpy.exp(2j * math.pi * generator.random())

    def turns(self, pulse):
        total = numpy.full(self.length, self.drift * pulse)
        for zone in self.zones:
            total += zone.ramp(self.positions) * zone.shift(pulse)
        return total

    def gain(self, pulse):
        gain = numpy.ones(self.length)
        for fade in self.fades:
            if pulse in fade.pulses:
                gain[fade.start:fade.end] = fade.level
        return gain

    def echo(self, pulse, probe):
        reflection = self.scatter * self.gain(pulse) * numpy.exp(2j * math.pi * self.turns(pulse))
        return numpy.convolve(reflection, numpy.array(probe))


def synthesize(total, pulses, fibre, probe, noise, seed, gain, level=4600.0, ceiling=24000.0):
    # Echo of every pulse
    signal = numpy.zeros(total, dtype=complex)
    for index, start in enumerate(pulses):
        echo = fibre.echo(index, probe)
        stop = min(total, start + len(echo))
        signal[start:stop] += echo[:stop - start]

    # Noise and level are set over the samples that hold an echo, because
    # the quiet tail takes most of a short case.
    lit = numpy.abs(signal) > 0
    echo_rms = math.sqrt(numpy.mean(numpy.abs(signal[lit]) ** 2) / 2.0)
    generator = random.Random(seed)
    spread = noise * echo_rms
    signal += numpy.array([complex(generator.gauss(0.0, spread), generator.gauss(0.0, spread))
                           for _ in range(total)])
    scale = level / math.sqrt(numpy.mean(numpy.abs(signal[lit]) ** 2) / 2.0)

    # A reflector or a short fibre compresses far above the backscatter, so
    # the level is lowered until the compressed stream stays under the ceiling.
    response = numpy.conj(numpy.array(probe[::-1]))
    compressed = numpy.convolve(signal, response)[:total] / (2.0 * gain)
    top = max(numpy.max(numpy.abs(compressed.real)), numpy.max(numpy.abs(compressed.imag)))
    scale = min(scale, ceiling / top)

    # 16-bit rounding
    samples = []
    for value in signal * scale:
        re = max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value.real))))
        im = max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value.imag))))
        samples.append((re, im))
    return samples
