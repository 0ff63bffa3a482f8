#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_counts.py
# Cell and flop counts of a gate netlist
# ---------------------------------------------------------------------------
"""Count the cells of a flat gate netlist by kind and write one line of
figures. Buffers, tie cells and macros are left out of the cell count, as the
specification counts cells."""

import argparse
import re
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KINDS = {
    "buffer": re.compile(r"__(buf|clkbuf)_\d+$|_buf_\d+$"),
    "tie": re.compile(r"_tie(hi|lo)$|__conb_\d+$"),
    "flop": re.compile(r"_s?dfr|__s?df|__edf|__sedf"),
    "latch": re.compile(r"_dl[lh]|__dl[xr]"),
    "clock_gate": re.compile(r"_s?lgcp_\d+$|__s?dlclkp_\d+$"),
    "macro": re.compile(r"^(RM_IHPSG13_|sky130_sram_)"),
}


def kind(cell):
    for name, pattern in KINDS.items():
        if pattern.search(cell):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M))
    cells = Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "reg") or cell in modules:
            continue
        cells[kind(cell)] += 1

    counted = sum(number for name, number in cells.items() if name not in ("buffer", "tie", "macro"))
    figures = [("level", args.level), ("kit", args.kit), ("cells", counted), ("flops", cells["flop"]),
               ("latches", cells["latch"]), ("clock_gates", cells["clock_gate"]), ("macros", cells["macro"]),
               ("buffers", cells["buffer"]), ("ties", cells["tie"])]
    args.output.write_text("".join(f"{name:<12} {value}\n" for name, value in figures))


if __name__ == "__main__":
    main()
