#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck_verdict.py
# One verdict line from an eqcheck job
# ---------------------------------------------------------------------------
"""Print PASS or FAIL for one equivalence job from its report.json, its
run.log and eqcheck's exit status, and exit 0 on PASS alone. A pass needs
exit 0, the verdict EQUIVALENT, every compare point and input of either
design paired and compared, and at least one output and one macro pin among
them. A missing or unreadable report, another exit or any other verdict
fails."""

import argparse
import json
import re
import sys
from pathlib import Path

DIFFERENCE = re.compile(r"\[eqcheck\] Found difference for \w+: (\S+)")
VERDICT = re.compile(r"\[eqcheck\] (Verdict: .*)")


def log_lines(path, pattern, count):
    if not path.is_file():
        return []
    found = []
    for line in path.read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            found.append(match.group(1))
    return found[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("label", help="level and kit, as the verdict line names them")
    parser.add_argument("folder", type=Path, help="the job's folder")
    parser.add_argument("--status", type=int, required=True, help="eqcheck's exit status")
    parser.add_argument("--seconds", type=int, default=0, help="wall time of the whole proof")
    args = parser.parse_args()

    report_path = args.folder / "report.json"
    run_log = args.folder / "run.log"
    timing = f"{args.seconds} s"

    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        counted = report["counted"]
        comparison = report["comparison"]
    except (OSError, ValueError, KeyError) as error:
        last = log_lines(run_log, VERDICT, 1)
        reason = last[0] if last else f"no verdict in {run_log}"
        print(f"FAIL {args.label}: no readable report ({error.__class__.__name__}), exit {args.status}; "
              f"{reason}; {timing}")
        return 1

    registers = counted.get("stores", [0, 0])
    dropped = counted.get("instances_dropped", [0, 0])
    figures = (f"{counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} "
               f"macro pins compared, registers {registers[0]} golden and {registers[1]} candidate, "
               f"instances dropped {dropped[0]} and {dropped[1]}")

    if verdict == "NOT-EQUIVALENT" and args.status == 1:
        print(f"FAIL {args.label}: not equivalent, exit 1; {figures}; {timing}")
        for point in log_lines(run_log, DIFFERENCE, 8):
            print(f"    difference at {point}")
        return 1

    if verdict != "EQUIVALENT" or args.status != 0:
        why = report.get("why") or "; ".join(map(str, report.get("reasons", []))) or "no reason given"
        why = why if len(why) <= 300 else why[:300] + " ..."
        print(f"FAIL {args.label}: {verdict}, exit {args.status}: {why}; {timing}")
        return 1

    problems = []
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        problems.append(f"{comparison.get('compare_points_compared')} of "
                        f"{comparison.get('compare_points_comparable')} compare points compared")
    if not counted.get("outputs_compared"):
        problems.append("no output compared")
    if not counted.get("box_pins_compared"):
        problems.append("no macro pin compared")
    for design in report.get("designs", []):
        for kind in ("free_variables", "compare_points"):
            alone = design.get(kind, {}).get("one_sided")
            if alone != 0:
                problems.append(f"{alone} {kind.replace('_', ' ')} of the {design.get('role')} without a partner")
    if problems:
        print(f"FAIL {args.label}: EQUIVALENT, but {', '.join(problems)}; {timing}")
        return 1

    print(f"PASS {args.label}: equivalent under {', '.join(report.get('assumes', []))}; {figures}; {timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
