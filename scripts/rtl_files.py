#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py
# Source files that one level of the RTL needs
# ---------------------------------------------------------------------------
"""Print the files of TOP and of every module below it, one module a file
and the file named after its module. Modules given with --blackbox keep
their own file, since synthesis needs their ports, but nothing below them."""

import argparse
import re
import sys
from pathlib import Path

WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--blackbox", action="append", default=[])
    args = parser.parse_args()

    # The first folder that holds a module wins, so kit folders go first.
    modules = {}
    for folder in args.folders:
        for path in sorted(folder.glob("*.v")):
            modules.setdefault(path.stem, path)

    if args.top not in modules:
        sys.exit(f"rtl_files.py: no file {args.top}.v in {' '.join(map(str, args.folders))}")

    found = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.append(name)
        if name in args.blackbox:
            continue
        text = COMMENT.sub(" ", modules[name].read_text())
        for word in set(WORD.findall(text)):
            if word in modules and word != name and word not in found:
                pending.append(word)

    print(" ".join(str(modules[name]) for name in sorted(found)))


if __name__ == "__main__":
    main()
