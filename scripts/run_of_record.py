#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_of_record.py
# Whether a sign-off run read the layout of record
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='sign-off run folder')
    parser.add_argument('layout', help="the layout of record's DEF, as the configuration names it")
    args = parser.parse_args()

    try:
        with open(f'{args.run}/report.json') as report:
            recorded = json.load(report)['inputs'][args.layout]
        with open(args.layout, 'rb') as layout:
            actual = hashlib.sha256(layout.read()).hexdigest()
    except (OSError, ValueError, KeyError) as error:
        print(f'FAIL {args.run}: no recorded hash of {args.layout} ({error})')
        return 1
    if recorded != actual:
        print(f'FAIL {args.run} read another {args.layout} ({recorded[:12]}, the layout of record is {actual[:12]})')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
