#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# engine_feed_points.py
# Engine supply feed points where the top joins it
# ---------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

from pin_map import boxes, read_def

LAYER = "TopMetal1"
CUT = "TopVia2"
NETS = ("VDD", "VSS")

# Top coordinates to the engine's own, for an instance at (x0, y0) of an
# engine w wide and h high, as DEF places it: the origin is the lower left
# corner of the turned outline.
TO_ENGINE = {
    "N":  lambda x, y, x0, y0, w, h: (x - x0, y - y0),
    "S":  lambda x, y, x0, y0, w, h: (x0 + w - x, y0 + h - y),
    "FN": lambda x, y, x0, y0, w, h: (x0 + w - x, y - y0),
    "FS": lambda x, y, x0, y0, w, h: (x - x0, y0 + h - y),
    "W":  lambda x, y, x0, y0, w, h: (y - y0, x0 + h - x),
    "E":  lambda x, y, x0, y0, w, h: (y0 + w - y, x - x0),
    "FW": lambda x, y, x0, y0, w, h: (y - y0, x - x0),
    "FE": lambda x, y, x0, y0, w, h: (y0 + w - y, x0 + h - x),
}

POINT = re.compile(r"^\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)$")
ROUTE = re.compile(r"^(?:\+ (?:ROUTED|FIXED|COVER)|\+ SHIELD \S+|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) (.*?)( ;)?$")
NET_HEAD = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*)((?: \+ USE \w+)?)( ;)?$")


def fail(message):
    sys.exit(f"engine_feed_points.py: {message}")


def section(lines, name, path):
    starts = [number for number, line in enumerate(lines) if re.match(rf"^{name} \d+ ;$", line)]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} {name} sections, not one")
    try:
        end = lines.index(f"END {name}", starts[0])
    except ValueError:
        fail(f"{path} has no END {name}")
    return starts[0] + 1, lines[starts[0] + 1:end]


def read_units(lines, path):
    for line in lines:
        if match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line):
            return int(match.group(1))
    fail(f"{path} has no UNITS")


# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

def read_vias(lines, path):
    """The layers of every via that the DEF defines."""
    _, body = section(lines, "VIAS", path)
    layers = {}
    for text in " ".join(line.strip() for line in body).split(";"):
        text = text.strip()
        if not text:
            continue
        if not (match := re.match(r"^- (\S+) ", text)):
            fail(f"{path}: via not understood: {text[:80]}")
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text) or \
            [(layer,) for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)]
        if not found:
            fail(f"{path}: via {match.group(1)} names no layers")
        layers[match.group(1)] = {layer for group in found for layer in group}
    return layers


def read_instances(lines, path, master):
    _, body = section(lines, "COMPONENTS", path)
    instances = []
    for text in " ".join(line.strip() for line in body).split(";"):
        text = text.strip()
        if not text:
            continue
        if not (match := re.match(r"^- (\S+) (\S+)(.*)$", text)):
            fail(f"{path}: component not understood: {text[:80]}")
        name, cell, rest = match.groups()
        if cell != master:
            continue
        if not (place := re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)):
            fail(f"{path}: instance {name} of {master} is not placed")
        instances.append((name, int(place.group(1)), int(place.group(2)), place.group(3)))
    if not instances:
        fail(f"{path} holds no instance of {master}")
    return instances


def read_joins(lines, path, vias):
    """Each supply via with a TopVia2 cut, as (net, x, y)."""
    first, body = section(lines, "SPECIALNETS", path)
    joins = []
    net = None
    for offset, line in enumerate(body):
        text = line.strip()
        where = f"{path} line {first + offset + 1}"
        if match := NET_HEAD.match(text):
            net = match.group(1)
            continue
        if net is None:
            fail(f"{where}: outside a net: {text[:80]}")
        if text in (";", "+ USE POWER", "+ USE GROUND"):
            continue
        if re.match(r"^\+ (VIA|RECT|POLYGON) ", text):
            fail(f"{where}: + {text.split()[1]} statements are not read")
        if not (match := ROUTE.match(text)):
            fail(f"{where}: not understood: {text[:80]}")
        at = None
        for token in re.findall(r"\([^)]*\)|\S+", match.group(4)):
            if point := POINT.match(token):
                if at is None and "*" in point.groups():
                    fail(f"{where}: a path starts with *")
                at = tuple(int(value) if value != "*" else at[index] for index, value in enumerate(point.groups()))
            elif token in vias:
                if at is None:
                    fail(f"{where}: via {token} before any point")
                if CUT in vias[token]:
                    joins.append((net, *at))
            else:
                fail(f"{where}: {token} is neither a point nor a via of the VIAS section")
    return joins


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------

def engine_pins(path):
    units, die, pins = read_def(path)
    rects = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in boxes(pin):
            if layer == LAYER:
                rects.setdefault(pin["net"], []).append((x0, y0, x1, y1))
    if sorted(rects) != sorted(NETS):
        fail(f"{path} has {LAYER} supply pins on {sorted(rects)}, not {' and '.join(NETS)}")
    return units, die, rects


def on_pin(point, rects):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def usual_step(values, units):
    spots = sorted(set(values))
    steps = Counter(high - low for low, high in zip(spots, spots[1:]))
    return f"{steps.most_common(1)[0][0] / units:.2f} um" if steps else "-"


# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def", type=Path, help="the top's routed DEF")
    parser.add_argument("engine_def", type=Path, help="the engine's routed DEF")
    parser.add_argument("--master", default="pc_engine", help="the engine's cell name in the top")
    parser.add_argument("-o", "--output", type=Path, required=True, help="TOML of the feed points")
    args = parser.parse_args()

    units, (width, height), rects = engine_pins(args.engine_def)
    if not args.top_def.is_file():
        fail(f"{args.top_def} is missing")
    lines = args.top_def.read_text().splitlines()
    if read_units(lines, args.top_def) != units:
        fail(f"{args.top_def} and {args.engine_def} differ in units")
    vias = read_vias(lines, args.top_def)
    instances = read_instances(lines, args.top_def, args.master)
    joins = read_joins(lines, args.top_def, vias)

    # Joins inside each instance, in the engine's coordinates
    found = {}
    for name, x0, y0, orient in instances:
        if orient not in TO_ENGINE:
            fail(f"{name} has the unknown orientation {orient}")
        span_x, span_y = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        points = {net: set() for net in NETS}
        for net, x, y in joins:
            if not (x0 <= x <= x0 + span_x and y0 <= y <= y0 + span_y):
                continue
            if net not in points:
                fail(f"{name}: a {CUT} join on net {net}, not on {' or '.join(NETS)}")
            point = TO_ENGINE[orient](x, y, x0, y0, width, height)
            if not on_pin(point, rects[net]):
                fail(f"{name} ({orient}): the {CUT} join of {net} at ({x / units:.3f}, {y / units:.3f}) falls at "
                     f"({point[0] / units:.3f}, {point[1] / units:.3f}) in the engine, off its {LAYER} {net} pins")
            points[net].add(point)
        for net in NETS:
            if not points[net]:
                fail(f"{name} ({orient}): no {CUT} join on {net}")
        found[name] = points

    # The instances should agree. Where they don't, each net takes the
    # instance with the fewest points, the least fed.
    names = [name for name, *_ in instances]
    for name, *_, orient in instances:
        print(f"engine_feed_points.py: {name} {orient}: "
              + ", ".join(f"{net} {len(found[name][net])} points" for net in NETS))
    chosen = {}
    for net in NETS:
        sets = []
        for name in names:
            match = [group for group in sets if found[group[0]][net] == found[name][net]]
            if match:
                match[0].append(name)
            else:
                sets.append([name])
        pick = min(names, key=lambda name: len(found[name][net]))
        chosen[net] = (pick, sorted(found[pick][net], key=lambda p: (p[1], p[0])))
        if len(sets) > 1:
            common = set.intersection(*(found[name][net] for name in names))
            print(f"engine_feed_points.py: {net} differs: {len(sets)} sets ("
                  + " | ".join(" ".join(group) for group in sets)
                  + f") with {len(common)} points in common, {pick} has the fewest")
    if all(len({frozenset(found[name][net]) for name in names}) == 1 for net in NETS):
        origin = [f"coordinates, the same in all {len(names)} instances."]
    else:
        origin = ["coordinates. The instances differ, so each net takes the instance with",
                  "the fewest points: " + ", ".join(f"{net} {chosen[net][0]} ({len(chosen[net][1])})" for net in NETS) + "."]

    top_sum = hashlib.sha256(args.top_def.read_bytes()).hexdigest()[:16]
    engine_sum = hashlib.sha256(args.engine_def.read_bytes()).hexdigest()[:16]
    lines = [
        f"# Generated by scripts/engine_feed_points.py from {args.top_def}",
        f"# (SHA-256 {top_sum}) and {args.engine_def} (SHA-256 {engine_sum}), do not edit.",
        f"# The top joins each engine by {CUT} where its TopMetal2 straps cross the",
        f"# engine's {LAYER} supply pins. The points are in the engine's own",
    ] + [f"# {line}" for line in origin] + [
        "",
        "[power.sources]",
    ]
    for net in NETS:
        lines.append(f"{net} = [")
        lines += [f'    ["{LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in chosen[net][1]]
        lines.append("]")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    for net in NETS:
        points = chosen[net][1]
        print(f"engine_feed_points.py: {net} {len(points)} points from {chosen[net][0]} on {len({x for x, _ in points})} "
              f"pins, {usual_step([x for x, _ in points], units)} apart in x and {usual_step([y for _, y in points], units)} in y")
    print(f"engine_feed_points.py: written to {args.output}")


if __name__ == "__main__":
    main()
