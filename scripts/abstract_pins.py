#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_pins.py
# Give a block's wire stubs to its abstract's pins
# ---------------------------------------------------------------------------
"""Copy an abstract LEF in which every obstruction that overlaps or touches a
signal pin on the same layer, directly or through other such shapes, and
starts within --cover-from of the edge, becomes part of that pin's port. Such a shape is the
pin's own wire inside the block. As an obstruction the level above would
take it for a foreign shape at the pin; cut away, the level above would
place its via on the pin without seeing it, and the two then broke the
Metal4 notch rule (M4.b, 75 nm) in the merged GDS. As part of the pin it is
the same net, whose spacing and notch the router keeps.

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


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--cover", nargs="*", default=[], help="layers to obstruct whole above --cover-from")
    parser.add_argument("--cover-from", type=float, default=0.0, help="um from the south edge")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()

    # First pass: the size and every signal pin's port shapes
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
            pins.append((pin, layer, tuple(float(value) for value in match.groups()[1:])))
    if size is None or not pins:
        sys.exit(f"abstract_pins.py: no size or no signal pins in {args.lef}")
    width, height = size

    # Second pass: the obstructions that overlap or touch a pin, or a shape
    # already given to it, on its layer and starting within --cover-from of
    # the edge, go to that pin
    obstructions = []
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif words and words[0] == "LAYER":
            layer = words[1]
        match = RECT.match(line)
        if in_obs and match:
            obstructions.append((layer, tuple(float(value) for value in match.groups()[1:])))
    reach = args.cover_from if args.cover else float("inf")
    stubs = {}
    moved = set()
    for name, pin_layer, box in pins:
        shapes = [box]
        grown = True
        while grown:
            grown = False
            for layer, rect in obstructions:
                if layer != pin_layer or (layer, rect) in moved or rect[1] >= reach:
                    continue
                if any(touches(rect, shape) for shape in shapes):
                    shapes.append(rect)
                    stubs.setdefault(name, []).append((layer, rect))
                    moved.add((layer, rect))
                    grown = True

    # Third pass: write the copy
    output = []
    covered = 0
    written = set()
    pin = None
    layer = None
    in_obs = False
    given = set()
    for line in lines:
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
        elif words and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words and words[0] == "OBS":
            in_obs = True
        elif words and words[0] == "LAYER":
            layer = words[1]
        match = RECT.match(line)
        if not match:
            output.append(line)
            continue
        rect = tuple(float(value) for value in match.groups()[1:])
        if not in_obs:
            output.append(line)
            if pin in stubs and pin not in given:
                for stub_layer, stub in stubs[pin]:
                    if stub_layer == layer:
                        output.append(f"{match.group(1)}RECT  {stub[0]:g} {stub[1]:g} {stub[2]:g} {stub[3]:g} ;")
                given.add(pin)
            continue
        if (layer, rect) in moved:
            continue
        if layer in args.cover and rect[1] >= args.cover_from:
            covered += 1
            if layer not in written:
                written.add(layer)
                output.append(f"{match.group(1)}RECT  0 {args.cover_from:g} {width:g} {height:g} ;")
            continue
        output.append(line)

    missing = set(args.cover) - written
    if missing:
        sys.exit(f"abstract_pins.py: no obstruction of {' '.join(sorted(missing))} to cover in {args.lef}")
    if set(stubs) - given:
        sys.exit(f"abstract_pins.py: stubs of {' '.join(sorted(set(stubs) - given))} found no port to join")
    args.output.write_text("\n".join(output) + "\n")
    print(f"abstract_pins.py: {len(moved)} stubs joined {len(stubs)} of {len(pins)} pin shapes"
          + (f", {covered} covered on {' '.join(args.cover)}" if args.cover else ""))


if __name__ == "__main__":
    main()
