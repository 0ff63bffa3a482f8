#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_port.py
# Copy of a netlist with one port made a wire
# ---------------------------------------------------------------------------
"""Write a copy of a flat gate netlist in which PORT is no longer a port of
its module but an inner wire, so that whatever drove it stays in place."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("port")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = re.escape(args.port)
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;)", re.M)

    changed = 0

    def strip(match):
        nonlocal changed
        ports = [port.strip() for port in match.group(2).split(",")]
        kept = [port for port in ports if port != args.port]
        changed += len(ports) - len(kept)
        return match.group(1) + ",\n    ".join(kept) + match.group(3)

    text = header.sub(strip, text)
    text, declarations = declaration.subn(r"\1wire\2", text)
    if not changed or not declarations:
        sys.exit(f"drop_port.py: no port {args.port} in {args.netlist}")
    args.output.write_text(text)


if __name__ == "__main__":
    main()
