#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stamp.py
# Content stamp of a build step's inputs
# ---------------------------------------------------------------------------
"""Write the SHA-256 of the named files and settings to STAMP, and touch
STAMP only when that sum changes, so that make redoes a step on a change of
content and never on a change of date alone."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--text", action="append", default=[], help="a setting that the step depends on")
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.files:
        if not path.is_file():
            sys.exit(f"stamp.py: {path} is missing")
        digest.update(b"file\0" + str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)


if __name__ == "__main__":
    main()
