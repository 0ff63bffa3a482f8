#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_pins.py
# Clear a block's wire stubs from its abstract's pins
# ---------------------------------------------------------------------------
"""Copy an abstract LEF in which every obstruction that overlaps a signal
pin on the same layer is cut back to start a clearance beyond the pin, away
from the block's edge. Such a shape is the pin's own wire inside the block,
which the level above would otherwise take for a foreign shape at the pin.

With --cover, the obstructions of the named layers that lie wholly above
--cover-from (um from the block's south edge) give way to one rectangle over
the rest of the block on each such layer. The level above routes nothing
there below its own top layer, and the drawn wires made the abstract tens of
megabytes, which the level above's checks then take hours to read."""

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--clearance", type=float, default=0.5, help="um between a pin and the cut shape")
    parser.add_argument("--cover", nargs="*", default=[], help="layers to obstruct whole above --cover-from")
    parser.add_argument("--cover-from", type=float, default=0.0, help="um from the south edge")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    size = None
    pins = []
    pin = None
    use = "SIGNAL"
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "OBS":
            in_obs = True
        match = RECT.match(line)
        if match and pin and use == "SIGNAL" and not in_obs:
            pins.append((layer, tuple(float(value) for value in match.groups()[1:])))
    if size is None or not pins:
        sys.exit(f"abstract_pins.py: no size or no signal pins in {args.lef}")

    width, height = size
    output = []
    cut = 0
    covered = 0
    written = set()
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif words and words[0] == "LAYER":
            layer = words[1]
        match = RECT.match(line)
        if not (in_obs and match):
            output.append(line)
            continue
        rect = [float(value) for value in match.groups()[1:]]
        if layer in args.cover and rect[1] >= args.cover_from:
            covered += 1
            if layer not in written:
                written.add(layer)
                output.append(f"{match.group(1)}RECT  0 {args.cover_from:g} {width:g} {height:g} ;")
            continue
        for pin_layer, box in pins:
            if pin_layer != layer or not overlaps(rect, box):
                continue
            # Cut on the side of the pin away from the edge that it lies on
            if box[1] <= 0.0:
                rect[1] = max(rect[1], box[3] + args.clearance)
            elif box[3] >= height:
                rect[3] = min(rect[3], box[1] - args.clearance)
            elif box[0] <= 0.0:
                rect[0] = max(rect[0], box[2] + args.clearance)
            elif box[2] >= width:
                rect[2] = min(rect[2], box[0] - args.clearance)
            cut += 1
        if rect[0] < rect[2] and rect[1] < rect[3]:
            output.append(f"{match.group(1)}RECT  {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;")
    missing = set(args.cover) - written
    if missing:
        sys.exit(f"abstract_pins.py: no obstruction of {' '.join(sorted(missing))} to cover in {args.lef}")
    args.output.write_text("\n".join(output) + "\n")
    print(f"abstract_pins.py: {cut} obstructions cut back from {len(pins)} pin shapes"
          + (f", {covered} covered on {' '.join(args.cover)}" if args.cover else ""))


if __name__ == "__main__":
    main()
