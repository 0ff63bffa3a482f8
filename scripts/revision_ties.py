#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# revision_ties.py
# Revision bits at tie cells in a synthesized netlist
# ---------------------------------------------------------------------------
"""Check that every bit of the revision module's value input comes from a
tie cell and reaches a gate of the module, and that the ties give the
expected value. The netlist is one that synthesis wrote with the module
kept; --tie-high and --tie-low name the kit's tie cells and their pins."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\bmodule\s+(" + NAME + r")\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*(" + NAME + r")\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def fail(text):
    print(f"REVISION_TIES FAIL: {text}")
    sys.exit(1)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        return net.split()[0]
    return re.sub(r"\s+", "", net)


def bits(expression):
    """The nets of a connection, most significant first"""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"connection {expression[:60]} could not be read")
        return [clean(part) for part in expression[1:-1].split(",")]
    return [clean(expression)]


def modules(text):
    found = {}
    for match in MODULE.finditer(text):
        name = clean(match.group(1))
        instances = []
        assigns = {}
        for statement in match.group(3).split(";"):
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                assign = ASSIGN.match(statement)
                if assign:
                    assigns[clean(assign.group(1))] = clean(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"statement of {name} could not be read: {' '.join(words)[:80]}")
            pins = {pin: value for pin, value in PIN.findall(instance.group(3))}
            instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
        found[name] = (instances, assigns)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--module", default="revision_select")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--value", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--tie-high", nargs=2, metavar=("CELL", "PIN"), required=True)
    parser.add_argument("--tie-low", nargs=2, metavar=("CELL", "PIN"), required=True)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    design = modules(COMMENT.sub(" ", args.netlist.read_text()))

    # The kept module and its one instance
    kept = [name for name in design if name == args.module or name.startswith(args.module + "__")]
    if len(kept) != 1:
        fail(f"{len(kept)} modules named {args.module} in {args.netlist}, expected 1 kept whole")
    module = kept[0]
    places = [(parent, instance) for parent, (instances, _) in design.items()
              for instance in instances if instance[0] == module]
    if len(places) != 1:
        fail(f"{module} is placed {len(places)} times, expected once")
    parent, (_, path, pins) = places[0]
    path = path.lstrip("\\")

    # Each bit of the value from a tie cell
    if "value" not in pins:
        fail(f"{path} has no value connection")
    nets = bits(pins["value"])
    if len(nets) != args.width:
        fail(f"{path} value has {len(nets)} bits, expected {args.width}")
    instances, assigns = design[parent]
    ties = {}
    for cell, name, cell_pins in instances:
        for kind, (tie_cell, tie_pin) in (("1", args.tie_high), ("0", args.tie_low)):
            if cell == tie_cell and tie_pin in cell_pins:
                ties[clean(cell_pins[tie_pin])] = (kind, name)
    found = 0
    for position, net in enumerate(nets):
        bit = args.width - 1 - position
        source = assigns.get(net, net)
        if source not in ties:
            fail(f"{path} value[{bit}] is {net}, which no tie cell drives")
        kind, tie = ties[source]
        print(f"REVISION_TIES value[{bit}] = {kind} from tie {tie} on {net}")
        found |= int(kind) << bit
    if found != args.value:
        fail(f"the ties give 0x{found:0{args.width // 4}X}, expected 0x{args.value:0{args.width // 4}X}")

    # Each bit at a gate of the kept module
    gates, _ = design[module]
    taken = {}
    for bit in range(args.width):
        port = f"value[{bit}]"
        readers = [name for cell, name, cell_pins in gates
                   if any(clean(net) == port for value in cell_pins.values() for net in bits(value))]
        if len(readers) != 1:
            fail(f"{module} reads {port} at {len(readers)} gates, expected 1")
        if readers[0] in taken:
            fail(f"{module} reads value[{taken[readers[0]]}] and {port} at one gate, {readers[0]}")
        taken[readers[0]] = bit

    print(f"REVISION_TIES PASS {path}: {args.width} bits from tie cells, each at a gate of its own, "
          f"value 0x{found:0{args.width // 4}X}")


if __name__ == "__main__":
    main()
