#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stil_flip.py
# Stuck-at STIL with one expected value flipped
# ---------------------------------------------------------------------------
"""Copy a stuck-at STIL file with the first expected L or H of the first
unload (the load_unload call after the first capture) flipped."""

import argparse
import re
import sys
from pathlib import Path

CALL = re.compile(r"^\s*Call load_unload \{\n(.*?)^\s*\}", re.M | re.S)
SCAN_OUT = re.compile(r'^(\s*"?(scan_out\[\d+\])"?\s*=\s*)([LHX]+);', re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    if not args.stil.is_file():
        sys.exit(f"stil_flip.py: no pattern file {args.stil}")
    text = args.stil.read_text()

    calls = list(CALL.finditer(text))
    if len(calls) < 2:
        sys.exit(f"stil_flip.py: {args.stil} has no unload")
    body = calls[1]
    for line in SCAN_OUT.finditer(text, body.start(1), body.end(1)):
        data = line.group(3)
        known = re.search(r"[LH]", data)
        if not known:
            continue
        position = line.start(3) + known.start()
        flipped = {"L": "H", "H": "L"}[known.group()]
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text[:position] + flipped + text[position + 1:])
        print(f"stil_flip.py: {args.output}: pattern 0's unload at {line.group(2)}, shift {known.start()}, "
              f"{known.group()} made {flipped}")
        return
    sys.exit(f"stil_flip.py: the first unload of {args.stil} expects no known value")


if __name__ == "__main__":
    main()
