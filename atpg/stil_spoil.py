#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stil_spoil.py
# Spoiled copies of STIL files for the bad cases
# ---------------------------------------------------------------------------
"""Copy a STIL file with one fault. --flip flips the first expected L or H of
the first unload of a stuck-at file (the load_unload call after the first
capture). --swap swaps the first two cells of the first chain of any file."""

import argparse
import re
import sys
from pathlib import Path

CALL = re.compile(r"^\s*Call load_unload \{\n(.*?)^\s*\}", re.M | re.S)
SCAN_OUT = re.compile(r'^(\s*"?(scan_out\[\d+\])"?\s*=\s*)([LHX]+);', re.M)
CELLS = re.compile(r"ScanCells\s*\n(\s*)(\S.*)\n(\s*)(\S.*)\n")


def flip(text, path):
    calls = list(CALL.finditer(text))
    if len(calls) < 2:
        sys.exit(f"stil_spoil.py: {path} has no unload")
    body = calls[1]
    for line in SCAN_OUT.finditer(text, body.start(1), body.end(1)):
        known = re.search(r"[LH]", line.group(3))
        if known:
            position = line.start(3) + known.start()
            flipped = {"L": "H", "H": "L"}[known.group()]
            return (text[:position] + flipped + text[position + 1:],
                    f"pattern 0's unload at {line.group(2)}, shift {known.start()}, {known.group()} made {flipped}")
    sys.exit(f"stil_spoil.py: the first unload of {path} expects no known value")


def swap(text, path):
    cells = CELLS.search(text)
    if not cells or cells.group(2).endswith(";") or cells.group(2) == cells.group(4).rstrip(";"):
        sys.exit(f"stil_spoil.py: {path} has no first chain of two cells or more to swap")
    second, end = cells.group(4).rstrip(";"), ";" if cells.group(4).endswith(";") else ""
    spoiled = f"ScanCells\n{cells.group(1)}{second}\n{cells.group(3)}{cells.group(2)}{end}\n"
    return (text[:cells.start()] + spoiled + text[cells.end():],
            f"cells {cells.group(2)} and {second} of the first chain swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil", type=Path)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--flip", action="store_true", help="flip the first known value of the first unload")
    fault.add_argument("--swap", action="store_true", help="swap the first two cells of the first chain")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    if not args.stil.is_file():
        sys.exit(f"stil_spoil.py: no file {args.stil}")

    text, what = (flip if args.flip else swap)(args.stil.read_text(), args.stil)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"stil_spoil.py: {args.output}: {what}")


if __name__ == "__main__":
    main()
