# ======================================================================
# datapath.py  Markers, gauge, CORDIC, unwrap and output bins
# ======================================================================

from collections import deque

from engine import HISTORY, compress

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

CORDIC_BITS = 36
FIELD_MAX   = 4095
FADING_MAX  = 15

# Accepted markers allowed on the WINDOW - 1 samples before a marker
IN_FLIGHT   = 32
WINDOW      = 2304


def accept_markers(markers, record_bins):
    accepted = []
    ignored = []
    crowded = []
    recent = deque()
    for n, marker in enumerate(markers):
        if not marker:
            continue
        while recent and n - recent[0] >= WINDOW:
            recent.popleft()
        spaced = not accepted or n - accepted[-1] >= 2 * record_bins
        if spaced and len(recent) < IN_FLIGHT:
            accepted.append(n)
            recent.append(n)
        else:
            ignored.append(n)

            # Turned away by the window alone
            if spaced:
                crowded.append(n)
    return accepted, ignored, crowded


def record_samples(marker, record_bins):
    start = marker + HISTORY
    return [start + 2 * b for b in range(record_bins)]


def last_needed(accepted, record_bins):
    return max(marker + HISTORY - 1 + 2 * record_bins for marker in accepted)


# ----------------------------------------------------------------------
# Gauge and pair
# ----------------------------------------------------------------------

def gauge(stream, n, length):
    yr, yi = stream[n]
    if n < length:
        return 0, 0
    dr, di = stream[n - length]
    return yr * dr + yi * di, yi * dr - yr * di


def pair(stream, n, length):
    first = gauge(stream, n, length)
    second = gauge(stream, n + 1, length)
    return first[0] + second[0], first[1] + second[1]


# ----------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------

def check_range(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("%d does not fit %d bits" % (value, bits))


def cordic(x, y):
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768

    for i, step in enumerate(ANGLES):
        x_old = x
        if y >= 0:
            x = x + (y >> i)
            y = y - (x_old >> i)
            angle = (angle + step) % 65536
        else:
            x = x - (y >> i)
            y = y + (x_old >> i)
            angle = (angle - step) % 65536
        check_range(x, CORDIC_BITS)
        check_range(y, CORDIC_BITS)

    phase = ((angle + 8) >> 4) % 4096
    if phase >= 2048:
        phase -= 4096
    magnitude = x >> 3
    if not 0 <= magnitude < 1 << 32:
        raise OverflowError("magnitude %d does not fit 32 bits" % magnitude)
    return phase, magnitude


# ----------------------------------------------------------------------
# Unwrap
# ----------------------------------------------------------------------

class Unwrap:
    def __init__(self):
        self.state = {}

    def update(self, bin_index, phase, strong):
        if bin_index not in self.state:
            fading = 0 if strong else 1
            unwrapped = phase & 0xFFFF
        else:
            previous, unwrapped, fading = self.state[bin_index]
            if strong:
                step = (phase - previous) % 4096
                if step >= 2048:
                    step -= 4096
                unwrapped = (unwrapped + step) % 65536
                fading = 0
            else:
                phase = previous
                fading = min(fading + 1, FADING_MAX)
        self.state[bin_index] = (phase, unwrapped, fading)
        return unwrapped, fading


# ----------------------------------------------------------------------
# Records and output
# ----------------------------------------------------------------------

class Record:
    def __init__(self, marker, samples, phases, magnitudes):
        self.marker = marker
        self.samples = samples
        self.phases = phases
        self.magnitudes = magnitudes


def measure(samples, markers, replica, record_bins, gauge_length, width):
    accepted, ignored, _ = accept_markers(markers, record_bins)
    if not accepted:
        return [], ignored, [], None

    stream, engine = compress(samples, replica, width, last_needed(accepted, record_bins))

    # Bins of each record
    records = []
    for marker in accepted:
        starts = record_samples(marker, record_bins)
        phases = []
        magnitudes = []
        for n in starts:
            x, y = pair(stream, n, gauge_length)
            phase, magnitude = cordic(x, y)
            phases.append(phase)
            magnitudes.append(magnitude)
        records.append(Record(marker, starts, phases, magnitudes))
    return records, ignored, stream, engine


def output_bins(records, threshold, shift):
    unwrap = Unwrap()
    bins = []
    for record in records:
        last = len(record.phases) - 1
        for b, (phase, magnitude) in enumerate(zip(record.phases, record.magnitudes)):
            unwrapped, fading = unwrap.update(b, phase, magnitude >= threshold)
            field = min(magnitude >> shift, FIELD_MAX)
            data = (fading << 28) | (field << 16) | unwrapped
            bins.append((int(b == last), int(b == 0), data))
    return bins
