#!/usr/bin/env python3
"""Setup or hold endpoints by path class, from the sign-off's or the flat check's slack tables.

Each endpoint goes to the first class that takes it:

- resets: a recovery or removal check, or a path from a reset port;
- SRAM reads: from a memory's data-out pin into a register;
- BIST bus: into a memory's BIST_* pin;
- macro input setup: into any other memory pin;
- engine pins: across an engine's edge, at the top (its pins) or flat;
  a path inside an engine is classed by its names there;
- ports: from or to one of the level's ports;
- FFT arithmetic, CORDIC arithmetic: register to register inside u_fft or
  u_cordic;
- other logic: every other register-to-register path.

For each class the table gives the endpoints below the threshold, the
endpoints read and the least slack. A line that the script cannot parse
stops it.

    path_classes.py --side max|min [--threshold NS] [--level NAME] TABLE ...

A sign-off table (OUT/timing/MODE/CORNER/sta.tsv) gives its slack rows;
a flat table (make check-flat-timing) has columns side, slack_ns,
endpoint and startpoint.
"""

import argparse
import re
import sys

CLASSES = [
    "resets",
    "SRAM reads",
    "BIST bus",
    "macro input setup",
    "engine pins",
    "ports",
    "FFT arithmetic",
    "CORDIC arithmetic",
    "other logic",
]

RESET_PORTS = {"rst_core_n", "rst_cfg_n"}


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_macro(pin):
    return "/" in pin and instance(pin).split(".")[-1] == "u_macro" or "/u_macro/" in pin


def engine_of(pin):
    """The engine that holds a pin in a flat table, and the pin's name inside it"""
    match = re.match(r"(u_engine\d)/(.*)", pin)
    return (match.group(1), match.group(2)) if match else (None, pin)


def classify(check, endpoint, startpoint):
    if check in ("recovery", "removal") or startpoint in RESET_PORTS:
        return "resets"
    # A path that crosses an engine's edge, at the top (its pins) or flat;
    # one inside an engine is classed by its names there.
    end_engine, endpoint = engine_of(endpoint)
    start_engine, startpoint = engine_of(startpoint)
    if end_engine != start_engine:
        return "engine pins"
    if startpoint in RESET_PORTS:
        return "resets"
    end_pin = endpoint.rsplit("/", 1)[-1]
    if is_macro(startpoint) and "DOUT" in startpoint.rsplit("/", 1)[-1]:
        return "SRAM reads"
    if is_macro(endpoint) and "BIST" in end_pin:
        return "BIST bus"
    if is_macro(endpoint):
        return "macro input setup"
    if "/" not in endpoint or "/" not in startpoint:
        return "engine pins" if end_engine else "ports"
    if endpoint.startswith("u_fft.") and startpoint.startswith("u_fft."):
        return "FFT arithmetic"
    if endpoint.startswith("u_cordic.") and startpoint.startswith("u_cordic."):
        return "CORDIC arithmetic"
    return "other logic"


def rows(path, side):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        sys.exit(f"path_classes: {path} is empty")
    if lines[0].startswith("side\t"):
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"path_classes: {path}:{number}: unparsed line")
            if fields[0] != side:
                continue
            # The flat table names no check: a reset port's path is a
            # recovery or removal check.
            yield "setup" if side == "max" else "hold", float(fields[1]), fields[2], fields[3]
        return
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"path_classes: {path}:{number}: unparsed slack line")
        if fields[1] != side:
            continue
        yield fields[2], float(fields[4]), fields[5], fields[6]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--threshold", type=float, default=0.0)
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    worst = {}
    for path in args.tables:
        for check, slack, endpoint, startpoint in rows(path, args.side):
            key = (endpoint, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, startpoint, check)
    if not worst:
        sys.exit("path_classes: no endpoint of that side in the tables")

    table = {name: [0, 0, None, ""] for name in CLASSES}
    for (endpoint, _), (slack, startpoint, check) in worst.items():
        entry = table[classify(check, endpoint, startpoint)]
        entry[1] += 1
        if slack < args.threshold:
            entry[0] += 1
        if entry[2] is None or slack < entry[2]:
            entry[2] = slack
            entry[3] = f"{startpoint} to {endpoint}"
    print(f"{args.level}\t{'setup' if args.side == 'max' else 'hold'}: endpoints under {args.threshold:.3f} ns by class")
    print("class\tunder\tread\tleast_ns\tworst path")
    for name in CLASSES:
        under, read, least, where = table[name]
        print(f"{name}\t{under}\t{read}\t{'' if least is None else f'{least:.3f}'}\t{where}")


if __name__ == "__main__":
    main()
