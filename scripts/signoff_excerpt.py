#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# signoff_excerpt.py
# Excerpt of a sign-off run's log for a run record
# ---------------------------------------------------------------------------
"""Prints every check's verdict line of a sign-off log, with the first
failing items of each check that did not pass, the figures and the verdict,
and the run time and peak memory where the log ends with the report of GNU
time -v. A log without a verdict line is an error: a run that was cut short
never reads as a finished one."""

import argparse
import re
import sys

VERDICT = re.compile(r'^(PASS|FAIL|ERROR|N/A)\s+(\S+)\s+(.*)$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log')
    parser.add_argument('--items', type=int, default=2, help='failing items kept a check')
    parser.add_argument('--width', type=int, default=150, help='characters a line')
    args = parser.parse_args()

    lines = open(args.log).read().splitlines()
    out = []
    final = None
    kept = 0
    current = None
    for line in lines:
        match = VERDICT.match(line)
        if match:
            current = match.group(1)
            kept = 0
            out.append(line)
        elif line.startswith('SIGNOFF '):
            final = line
        elif line.startswith('figures: '):
            out.append(line)
        elif current in ('FAIL', 'ERROR') and re.match(r'^\s+(fail|error) ', line) and kept < args.items:
            out.append(line)
            kept += 1
    if final is None:
        sys.exit('signoff_excerpt: %s has no verdict line' % args.log)
    out.append(final)

    elapsed = re.search(r'Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)', '\n'.join(lines))
    memory = re.search(r'Maximum resident set size \(kbytes\): (\d+)', '\n'.join(lines))
    if elapsed and memory:
        out.append('run time %s, peak memory %.1f GB' % (elapsed.group(1), int(memory.group(1)) / 1e6))
    for line in out:
        print(line if len(line) <= args.width else line[:args.width - 3] + '...')


if __name__ == '__main__':
    main()
