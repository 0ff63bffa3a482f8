#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_reports.py
# Flow figures held to the list of pending misses
# ---------------------------------------------------------------------------
"""Read the figures that a level's routed stage wrote (check, item and value
on each line) and fail on negative slack, router violations, unrouted nets,
antenna violations and unconnected supply pins, unless a row of the pending
list names them. A row is NAME:CHECK or NAME:CHECK:ITEM, then its reason. A
missing figure file fails; a missing pending list holds nothing pending."""

import argparse
import fnmatch
import sys
from pathlib import Path

# Figures that must not be negative, and those that must be zero
AT_LEAST_ZERO = {("slack", "setup"), ("slack", "setup_tns"), ("slack", "hold"), ("slack", "hold_tns")}
ZERO = {("routing", "violations"), ("routing", "unrouted"), ("antenna", "nets"), ("grid", "unconnected")}


def pending_rows(path):
    rows = []
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":")
        if len(parts) >= 2:
            rows.append((parts[0], parts[1], parts[2] if len(parts) > 2 else "", line))
    return rows


def covered(rows, name, check, item):
    for row_name, row_check, row_item, line in rows:
        if row_name != name or row_check != check:
            continue
        if not row_item or row_item == item or row_item.split("/")[0] == item.split("_")[0] \
                or fnmatch.fnmatch(item, row_item):
            return line
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("figures", type=Path)
    parser.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()

    if not args.figures.is_file():
        sys.exit(f"check_reports.py: no figures in {args.figures}")
    rows = pending_rows(args.pending)

    failures = 0
    seen = set()
    for line in args.figures.read_text().splitlines():
        check, item, value = line.split()
        seen.add((check, item))
        number = float(value)
        bad = (check, item) in AT_LEAST_ZERO and number < 0 or (check, item) in ZERO and number != 0
        if not bad:
            print(f"PASS {args.name}:{check}:{item} {value}")
            continue
        row = covered(rows, args.name, check, item)
        if row:
            print(f"PEND {args.name}:{check}:{item} {value} ({row})")
        else:
            print(f"FAIL {args.name}:{check}:{item} {value}")
            failures += 1
    for check, item in sorted((AT_LEAST_ZERO | ZERO) - seen):
        print(f"FAIL {args.name}:{check}:{item} missing from {args.figures}")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
