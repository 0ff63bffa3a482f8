#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_compare.py
# Planted faults with the kit's SRAMs against the stand-ins
# ---------------------------------------------------------------------------
"""Hold the planted-fault log of a run with the kit's SRAM models to the
log of the same draw with the stand-ins. A fault may differ only where the
generator calls it not detected (UD, AU or ND), the kit's run detects it and
the stand-ins' run agreed with the generator, since the kit's models then
gave known read data that the generator takes as unknown."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(SA[01])\s+(agrees|DIFFERS|ERROR)\b(.*)$")
VERDICT = re.compile(r"^ATPG FAULTS (PASS|FAIL) (\w+):")
NO_FAULT = re.compile(r"^no fault (\S+)\s+(\S+)")
UNDETECTED = ("UD", "AU", "ND")


def fail(message):
    sys.exit(f"kit_compare.py: {message}")


def read_log(path, level):
    if not path.is_file():
        fail(f"no log {path}")
    rows, verdict, clean = {}, None, {}
    for line in path.read_text().splitlines():
        found = ROW.match(line)
        if found:
            select, fault, cls, reason, value, result, rest = found.groups()
            rows[int(select)] = {"fault": int(fault), "class": cls, "reason": reason, "value": value,
                                 "result": result, "runs": rest.split()[1:2]}
            continue
        found = VERDICT.match(line)
        if found:
            if found.group(2) != level:
                fail(f"{path} is the log of {found.group(2)}, not {level}")
            verdict = found.group(1)
        found = NO_FAULT.match(line)
        if found:
            clean[found.group(1)] = found.group(2)
    if verdict is None:
        fail(f"{path} has no ATPG FAULTS verdict")
    if not rows:
        fail(f"{path} lists no fault")
    return rows, verdict, clean


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--stubs", type=Path, required=True, help="check-atpg-faults log with the stand-ins")
    parser.add_argument("--kit", type=Path, required=True, help="log of the same draw with the kit's models")
    args = parser.parse_args()

    stubs, stubs_verdict, _ = read_log(args.stubs, args.level)
    kit, _, kit_clean = read_log(args.kit, args.level)
    if stubs_verdict != "PASS":
        fail(f"{args.stubs} did not pass")
    if sorted(stubs) != sorted(kit) or any(stubs[key]["fault"] != kit[key]["fault"] for key in stubs):
        fail(f"{args.kit} holds another draw than {args.stubs}")
    for bench, verdict in kit_clean.items():
        if verdict != "UNDETECTED":
            fail(f"the kit's {bench} run with no fault selected gave {verdict}")

    explained, unexplained = {}, []
    for select in sorted(kit):
        row = kit[select]
        if row["result"] == "agrees":
            continue
        if row["result"] == "DIFFERS" and row["class"] in UNDETECTED and stubs[select]["result"] == "agrees":
            key = (row["class"], row["reason"])
            explained.setdefault(key, []).append(row["fault"])
        else:
            unexplained.append((select, row))

    print(f"{'class':<8} {'reason':<14} {'faults':>6}  detected only with the kit's SRAM models")
    for (cls, reason), faults in sorted(explained.items()):
        print(f"{cls:<8} {reason:<14} {len(faults):>6}  {' '.join(str(fault) for fault in faults)}")
    for select, row in unexplained:
        print(f"unexplained {row['fault']} {row['class']} {row['reason']} {row['value']}: {row['result']} "
              f"with the kit's models, {stubs[select]['result']} with the stand-ins")
    total = sum(len(faults) for faults in explained.values())
    if unexplained:
        print(f"ATPG KIT FAIL {args.level}: {len(unexplained)} of {len(kit)} faults differ without the kit's read "
              f"data as their cause, {total} with it")
        sys.exit(1)
    print(f"ATPG KIT PASS {args.level}: {len(kit) - total} of {len(kit)} faults agree with the kit's SRAM models, "
          f"{total} not-detected faults detected through their read data")


if __name__ == "__main__":
    main()
