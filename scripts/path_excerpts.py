#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_excerpts.py
# Short excerpts of timing path reports for the run records
# ---------------------------------------------------------------------------
#
# Reads path reports in the form that OpenSTA's report_checks writes
# (Startpoint, Endpoint, a table of stages, a slack line) and prints, for the
# worst paths of each path group, the start point, the end point, the slack
# and the stages that take most of the data path. A report with no path, or
# a path without a slack line, is an error, so that an empty or cut report
# never reads as a clean one.
#
#   path_excerpts.py REPORT [--paths N] [--stages N] [--group GLOB] [--type max|min] [--title T]

import argparse
import fnmatch
import re
import sys

STAGE = re.compile(r'^\s*(?:\d+\s+)?(?:[-\d.]+\s+)*?([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$')
SLACK = re.compile(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)')


def parse(text):
    """Splits a report into paths: dicts of start, end, group, slack, stages."""
    paths = []
    blocks = re.split(r'\n(?=Startpoint: )', text)
    for block in blocks:
        if not block.startswith('Startpoint: '):
            continue
        lines = block.splitlines()
        path = {'start': lines[0].split(': ', 1)[1].split(' (')[0].strip(),
                'end': None, 'group': None, 'type': None, 'slack': None, 'stages': []}
        # The data path begins at the start point's own pin; the launching
        # clock's tree stands before it and is left out.
        arrival_done = False
        in_data = False
        for line in lines[1:]:
            if line.startswith('Endpoint: '):
                path['end'] = line.split(': ', 1)[1].split(' (')[0].strip()
            elif line.startswith('Path Type: '):
                path['type'] = line.split(': ', 1)[1].strip()
            elif line.startswith('Path Group: '):
                path['group'] = line.split(': ', 1)[1].strip()
            elif 'data arrival time' in line:
                arrival_done = True
            elif not arrival_done:
                match = STAGE.match(line)
                if match and match.group(4):
                    in_data = in_data or match.group(3).rsplit('/', 1)[0] == path['start'] \
                        or match.group(3) == path['start']
                    if in_data:
                        path['stages'].append((float(match.group(1)), match.group(3), match.group(4)))
            match = SLACK.match(line)
            if match:
                path['slack'] = float(match.group(1))
        if path['end'] is None or path['slack'] is None:
            raise ValueError('a path from %s has no endpoint or no slack line' % path['start'])
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report')
    parser.add_argument('--paths', type=int, default=5)
    parser.add_argument('--stages', type=int, default=3)
    parser.add_argument('--group', default='*', help='path groups to keep (glob)')
    parser.add_argument('--type', default=None, choices=['max', 'min'], help='setup (max) or hold (min) paths only')
    parser.add_argument('--title', default=None)
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    try:
        paths = parse(text)
    except ValueError as error:
        sys.exit('path_excerpts: %s: %s' % (args.report, error))
    paths = [path for path in paths if fnmatch.fnmatch(path['group'] or '', args.group)
             and (args.type is None or path['type'] == args.type)]
    if not paths:
        sys.exit('path_excerpts: %s: no %s path of group %s' % (args.report, args.type or 'timing', args.group))

    paths.sort(key=lambda path: path['slack'])
    print(args.title or args.report)
    for path in paths[:args.paths]:
        stages = sorted(path['stages'], reverse=True)[:args.stages]
        print('  %8.3f  %s -> %s  [%s]' % (path['slack'], path['start'], path['end'], path['group']))
        print('            most delay: %s' % ', '.join('%s %s %.3f' % (name, cell, delay)
                                                      for delay, name, cell in stages))


if __name__ == '__main__':
    main()
