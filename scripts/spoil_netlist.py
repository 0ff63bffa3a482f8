#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spoil_netlist.py
# Netlist copies with one deliberate fault
# ---------------------------------------------------------------------------
"""Write a copy of a gate netlist with one fault that a check must find.
skip-flop rewires the scan input of the Nth scan flop to the scan input of
the flop before it in its chain, which leaves that chain one flop short.
swap-nets exchanges two nets everywhere in the netlist, such as two bits of
an output port, at every pin they reach."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def skip_flop(text, index, data_pin):
    flops = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if data_pin in pins:
            flops.append((match, pins))
            if "Q" in pins:
                driver[pins["Q"]] = pins
    if index >= len(flops):
        sys.exit(f"spoil_netlist.py: {len(flops)} scan flops, none with index {index}")

    # The first flop from the index on whose scan input a flop drives directly
    for match, pins in flops[index:]:
        before = driver.get(pins[data_pin])
        if before and before[data_pin] != pins[data_pin]:
            body = match.group(3)
            pin = re.compile(r"\." + data_pin + r"\s*\(\s*" + re.escape(pins[data_pin]) + r"\s*\)")
            spoiled = pin.sub(lambda _: f".{data_pin}({before[data_pin]} )", body, count=1)
            start, end = match.span(3)
            print(f"spoil_netlist.py: {data_pin} of {match.group(2)} now reads {before[data_pin]}, "
                  f"which skips the flop on {pins[data_pin]}")
            return text[:start] + spoiled + text[end:]
    sys.exit("spoil_netlist.py: no scan flop fed directly by another")


def swap_nets(text, first, second):
    pattern = re.compile(r"(?<=\()\s*(" + re.escape(first) + "|" + re.escape(second) + r")\s*(?=\))")
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return second if match.group(1) == first else first

    text = pattern.sub(swap, text)
    if not count:
        sys.exit(f"spoil_netlist.py: neither {first} nor {second} is in the netlist")
    print(f"spoil_netlist.py: {first} and {second} exchanged at {count} places")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    skip = commands.add_parser("skip-flop")
    skip.add_argument("index", type=int)
    skip.add_argument("--data-pin", default="SCD")
    swap = commands.add_parser("swap-nets")
    swap.add_argument("first")
    swap.add_argument("second")
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.command == "skip-flop":
        text = skip_flop(text, args.index, args.data_pin)
    else:
        text = swap_nets(text, args.first, args.second)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
