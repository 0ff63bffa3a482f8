#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_pins.py
# Give a block's wire stubs to its abstract's pins
# ---------------------------------------------------------------------------
"""Copy an abstract LEF in which every obstruction that overlaps or touches a
signal pin on the same layer, directly or through other such shapes, and
reaches outside the covered area, becomes part of that pin's port. Such a
shape is the pin's own wire inside the block. As an obstruction the level
above would take it for a foreign shape at the pin; cut away, the level above
would place its via on the pin without seeing it, and the two then broke the
Metal4 notch rule (M4.b, 75 nm) in the merged GDS. As part of the pin it is
the same net, whose spacing and notch the router keeps.

With --cover, the obstructions of the named layers that lie wholly inside the
covered area give way to one rectangle over that area on each such layer.
The area is the block above --cover-from (um from the south edge), or the
block less a margin of --cover-inset um along every edge. The level above
routes nothing there below its own top layer, and the drawn wires made the
abstract tens of megabytes, which the level above's checks then take hours
to read.

With --join-supply, an obstruction that lies within a supply pin's shape on
its layer is dropped, since it is that pin's own strap.

With --keep-out, a south-west corner of the outline is opened: its
obstructions are dropped, the cover goes round it, and the footprint on the
OVERLAP layer leaves it out, so that the level above can place its own
macro there.

The copy is then held against the drawn abstract: every pin shape stands in
its pin, every drawn obstruction lies within a shape of its layer, and no
obstruction overlaps a signal pin's drawn shape on its layer. A miss stops
the script."""

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def shapes_of(lines):
    """Size, pin shapes {(pin, layer): [rect]}, each pin's use and the
    obstructions [(layer, rect)]"""
    size = None
    pins = {}
    uses = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            uses[pin] = "SIGNAL"
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        match = RECT.match(line)
        if not match:
            continue
        rect = tuple(float(value) for value in match.groups()[1:])
        if in_obs:
            obstructions.append((layer, rect))
        elif pin:
            pins.setdefault((pin, layer), []).append(rect)
    return size, pins, uses, obstructions


# ---------------------------------------------------------------------------
# Checks of the copy
# ---------------------------------------------------------------------------

def misses(drawn, written, covers, keep_out=None):
    """What the copy lost or spoiled against the drawn abstract"""
    _, drawn_pins, uses, drawn_obstructions = drawn
    _, pins, _, obstructions = written
    found = []

    for key, rects in drawn_pins.items():
        if not set(rects) <= set(pins.get(key, [])):
            found.append(f"pin {key[0]} lost a shape on {key[1]}")
        if uses[key[0]] in ("POWER", "GROUND") and set(pins.get(key, [])) != set(rects):
            found.append(f"supply pin {key[0]} changed on {key[1]}")

    # Every drawn obstruction stands as it was, joined to a pin, in a
    # supply strap or under a cover
    kept = {}
    for layer, rect in obstructions:
        kept.setdefault(layer, set()).add(rect)
    for (pin, layer), rects in pins.items():
        kept.setdefault(layer, set()).update(rects)
    supply = {}
    for (pin, layer), rects in pins.items():
        if uses[pin] in ("POWER", "GROUND"):
            supply.setdefault(layer, []).extend(rects)
    lost = {}
    for layer, rect in drawn_obstructions:
        if rect in kept.get(layer, ()):
            continue
        if layer in covers and within(rect, covers[layer]):
            continue
        if keep_out and within(rect, keep_out):
            continue
        if any(within(rect, strap) for strap in supply.get(layer, [])):
            continue
        lost[layer] = lost.get(layer, 0) + 1
    found += [f"{count} obstructions of {layer} lost" for layer, count in sorted(lost.items())]

    # Nothing but the footprint may touch the keep-out
    if keep_out:
        for layer, rect in obstructions:
            if layer != "OVERLAP" and overlaps(rect, keep_out):
                found.append(f"an obstruction of {layer} reaches into the keep-out")
                break
        for (pin, layer), rects in pins.items():
            if any(overlaps(rect, keep_out) for rect in rects):
                found.append(f"pin {pin} reaches into the keep-out")

    # A joined stub may run under a cover, but the drawn pin stays clear
    for (pin, layer), rects in drawn_pins.items():
        if uses[pin] != "SIGNAL":
            continue
        for other, rect in obstructions:
            if other == layer and any(overlaps(rect, shape) for shape in rects):
                found.append(f"an obstruction of {layer} overlaps pin {pin}")
                break
    return found


# ---------------------------------------------------------------------------
# Copy
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--cover", nargs="*", default=[], help="layers to obstruct whole inside the covered area")
    area = parser.add_mutually_exclusive_group()
    area.add_argument("--cover-from", type=float, help="um from the south edge")
    area.add_argument("--cover-inset", type=float, help="um from every edge")
    parser.add_argument("--join-supply", action="store_true", help="drop obstructions within supply pins")
    parser.add_argument("--keep-out", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="a corner of the outline left open on every layer, and out of the footprint")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    drawn = shapes_of(lines)
    size, pin_shapes, uses, obstructions = drawn
    signal_pins = [(pin, layer, rect) for (pin, layer), rects in pin_shapes.items() if uses[pin] == "SIGNAL"
                   for rect in rects]
    if size is None or not signal_pins:
        sys.exit(f"abstract_pins.py: no size or no signal pins in {args.lef}")
    width, height = size

    # Covered area
    cover = None
    if args.cover and args.cover_inset is not None:
        cover = (args.cover_inset, args.cover_inset, width - args.cover_inset, height - args.cover_inset)
    elif args.cover:
        cover = (0.0, args.cover_from or 0.0, width, height)

    # The cover goes round the keep-out, which no obstruction may touch and
    # which the footprint on the OVERLAP layer leaves out, so that the level
    # above can place its own macro there.
    keep_out = tuple(args.keep_out) if args.keep_out else None
    cover_rects = [cover] if cover else []
    footprint = [(0.0, 0.0, width, height)]
    if keep_out:
        x0, y0, x1, y1 = keep_out
        if x0 != 0.0 or y0 != 0.0 or not (0.0 < x1 < width and 0.0 < y1 < height):
            sys.exit(f"abstract_pins.py: the keep-out {keep_out} is not a south-west corner of {args.lef}")
        if cover:
            cover_rects = [(x1, cover[1], cover[2], y1), (cover[0], y1, cover[2], cover[3])]
        footprint = [(x1, 0.0, width, y1), (0.0, y1, width, height)]

    def in_keep_out(rect):
        return keep_out is not None and within(rect, keep_out)

    def under_cover(rect):
        return cover is not None and within(rect, cover) and not (keep_out and overlaps(rect, keep_out))

    # Obstructions that overlap or touch a pin, or a shape already given to
    # it, on its layer and reaching outside the covered area, go to that pin
    stubs = {}
    moved = set()
    for name, pin_layer, box in signal_pins:
        shapes = [box]
        grown = True
        while grown:
            grown = False
            for layer, rect in obstructions:
                if layer != pin_layer or (layer, rect) in moved or under_cover(rect):
                    continue
                if any(touches(rect, shape) for shape in shapes):
                    shapes.append(rect)
                    stubs.setdefault((name, layer), []).append(rect)
                    moved.add((layer, rect))
                    grown = True

    straps = {}
    if args.join_supply:
        for (pin, layer), rects in pin_shapes.items():
            if uses[pin] in ("POWER", "GROUND"):
                straps.setdefault(layer, []).extend(rects)

    # Write the copy
    output = []
    covered = 0
    joined = 0
    opened = 0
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
            pin = None
            if keep_out:
                indent = line[:len(line) - len(line.lstrip())]
                output.append(line)
                output.append(f"{indent}  LAYER OVERLAP ;")
                for rect in footprint:
                    output.append(f"{indent}    RECT  {' '.join(number(value) for value in rect)} ;")
                continue
        elif words and words[0] == "LAYER":
            layer = words[1]
        match = RECT.match(line)
        if not match:
            output.append(line)
            continue
        rect = tuple(float(value) for value in match.groups()[1:])
        if not in_obs:
            output.append(line)
            if (pin, layer) in stubs and (pin, layer) not in given:
                for stub in stubs[(pin, layer)]:
                    output.append(f"{match.group(1)}RECT  {' '.join(number(value) for value in stub)} ;")
                given.add((pin, layer))
            continue
        if (layer, rect) in moved:
            continue
        if in_keep_out(rect):
            opened += 1
            continue
        if keep_out and overlaps(rect, keep_out):
            sys.exit(f"abstract_pins.py: an obstruction of {layer} reaches into the keep-out: {rect}")
        if any(within(rect, strap) for strap in straps.get(layer, [])):
            joined += 1
            continue
        if layer in args.cover and under_cover(rect):
            covered += 1
            if layer not in written:
                written.add(layer)
                for area in cover_rects:
                    output.append(f"{match.group(1)}RECT  {' '.join(number(value) for value in area)} ;")
            continue
        output.append(line)

    missing = set(args.cover) - written
    if missing:
        sys.exit(f"abstract_pins.py: no obstruction of {' '.join(sorted(missing))} to cover in {args.lef}")
    if set(stubs) - given:
        sys.exit(f"abstract_pins.py: stubs of {' '.join(sorted(pin for pin, _ in set(stubs) - given))} "
                 "found no port to join")

    found = misses(drawn, shapes_of(output), {layer: cover for layer in written}, keep_out)
    if found:
        for line in found[:20]:
            print(f"abstract_pins.py: {line}", file=sys.stderr)
        sys.exit(f"abstract_pins.py: the copy of {args.lef} misses {len(found)} times; nothing written")
    args.output.write_text("\n".join(output) + "\n")
    print(f"abstract_pins.py: {len(moved)} stubs joined {len({pin for pin, _ in stubs})} of {len(signal_pins)} "
          "pin shapes" + (f", {covered} covered on {' '.join(args.cover)}" if args.cover else "")
          + (f", {joined} within supply pins" if args.join_supply else "")
          + (f", {opened} opened in the keep-out" if keep_out else ""))


if __name__ == "__main__":
    main()
