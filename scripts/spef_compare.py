#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_compare.py
# Net-by-net comparison of two SPEF files
# ---------------------------------------------------------------------------
"""Compare each net's total capacitance and resistance in two SPEF files.

The first file is the one under test and the second the reference (the
sign-off's parasitics). Capacitance is the net's total from its *D_NET line,
split into the ground and coupling parts of its *CAP section; resistance is
the sum of its *RES section. Both are read in the files' own units.
"""

import argparse
import re
import statistics
import sys

UNITS = {'PF': 1e3, 'FF': 1.0, 'NF': 1e6, 'OHM': 1.0, 'KOHM': 1e3}


class SpefError(Exception):
    pass


def load(path):
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == '*C_UNIT':
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == '*R_UNIT':
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == '*NAME_MAP':
                section = 'map'
            elif key == '*D_NET':
                if cap_unit is None or res_unit is None:
                    raise SpefError(f'{path}:{number}: a net before the units')
                net = names.get(words[1], words[1])
                nets[net] = {'total': float(words[2]) * cap_unit, 'ground': 0.0, 'coupling': 0.0, 'res': 0.0}
                section = None
            elif key in ('*CONN', '*CAP', '*RES'):
                section = key[1:].lower()
            elif key == '*END':
                section = None
                net = None
            elif section == 'map' and key.startswith('*') and len(words) == 2:
                names[key] = words[1]
            elif section == 'map' and key.startswith('*'):
                section = None
            elif section == 'cap' and net is not None:
                if len(words) == 3:
                    nets[net]['ground'] += float(words[2]) * cap_unit
                elif len(words) == 4:
                    nets[net]['coupling'] += float(words[3]) * cap_unit
                else:
                    raise SpefError(f'{path}:{number}: unparsed capacitance line')
            elif section == 'res' and net is not None:
                if len(words) != 4:
                    raise SpefError(f'{path}:{number}: unparsed resistance line')
                nets[net]['res'] += float(words[3]) * res_unit
    if not nets:
        raise SpefError(f'{path}: no net')
    return nets


def ratio(test, reference):
    return test / reference - 1.0 if reference > 0 else (0.0 if test == 0 else float('inf'))


def kind(name, wide):
    if name.startswith('clknet') or 'clkbuf' in name or name in wide.get('clock', ()):
        return 'clock'
    if name in wide.get('wide', ()):
        return 'wide'
    return 'signal'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('test')
    parser.add_argument('reference')
    parser.add_argument('--min-cap', type=float, default=10.0, help='fF; smaller nets are counted apart')
    parser.add_argument('--aim', type=float, default=0.02, help='largest relative difference')
    parser.add_argument('--wide', help='file of net names routed wide')
    parser.add_argument('--worst', type=int, default=5)
    parser.add_argument('--label', default='')
    parser.add_argument('--table', help='write every net over --min-cap as TSV')
    parser.add_argument('--check', action='store_true', help='fail on any net outside the aim')
    args = parser.parse_args()

    try:
        test = load(args.test)
        reference = load(args.reference)
    except (OSError, SpefError, ValueError, KeyError) as error:
        print(f'FAIL {error}')
        return 1

    wide = {'wide': set()}
    if args.wide:
        with open(args.wide) as names:
            wide['wide'] = {line.strip() for line in names if line.strip()}

    missing = sorted(set(reference) - set(test))
    extra = sorted(set(test) - set(reference))
    common = sorted(set(test) & set(reference))
    label = f'{args.label}: ' if args.label else ''
    print(f'{label}nets {len(test)} under test, {len(reference)} in the reference, {len(common)} in both')

    total = {part: (sum(test[n][part] for n in common), sum(reference[n][part] for n in common))
             for part in ('total', 'ground', 'coupling', 'res')}
    for part, unit in (('total', 'fF'), ('ground', 'fF'), ('coupling', 'fF'), ('res', 'ohm')):
        mine, theirs = total[part]
        print(f'{label}{part:9s} {mine:14.1f} {theirs:14.1f} {unit:3s} {100 * ratio(mine, theirs):+7.2f}%')

    large = [n for n in common if reference[n]['total'] > args.min_cap]
    rows = []
    for name in large:
        rows.append((name, kind(name, wide), ratio(test[name]['total'], reference[name]['total']),
                     ratio(test[name]['res'], reference[name]['res']),
                     ratio(test[name]['coupling'], reference[name]['coupling']),
                     reference[name]['total'], reference[name]['res']))

    outside = 0
    for column, title in ((2, 'capacitance'), (3, 'resistance')):
        values = [row[column] for row in rows]
        over = [row for row in rows if abs(row[column]) > args.aim]
        outside += len(over)
        print(f'{label}{title} of {len(rows)} nets over {args.min_cap:g} fF: mean {100 * statistics.mean(values):+.2f}%, '
              f'spread (stdev) {100 * statistics.pstdev(values):.2f}%, '
              f'{len(over)} outside {100 * args.aim:g}%')
        for group in ('clock', 'wide', 'signal'):
            members = [row[column] for row in rows if row[1] == group]
            if members:
                print(f'{label}  {group:6s} {len(members):6d} nets, mean {100 * statistics.mean(members):+.2f}%, '
                      f'from {100 * min(members):+.2f}% to {100 * max(members):+.2f}%')
        ranked = sorted(rows, key=lambda row: -abs(row[column]))[:args.worst]
        for row in ranked:
            print(f'{label}  {row[0]} ({row[1]}): C {100 * row[2]:+.2f}%, R {100 * row[3]:+.2f}%, '
                  f'coupling {100 * row[4]:+.2f}%, reference {row[5]:.1f} fF {row[6]:.1f} ohm')

    if args.table:
        with open(args.table, 'w') as table:
            table.write('net\tkind\tcap_ratio\tres_ratio\tcoupling_ratio\tref_cap_ff\tref_res_ohm\n')
            for row in rows:
                table.write('\t'.join([row[0], row[1]] + [f'{value:.5f}' for value in row[2:]]) + '\n')

    if missing or extra:
        print(f'{label}{len(missing)} nets missing, {len(extra)} extra'
              + (f' (first missing: {missing[0]})' if missing else ''))
    if args.check:
        causes = []
        if outside:
            causes.append(f'{outside} values outside {100 * args.aim:g}%')
        if missing:
            causes.append(f'{len(missing)} nets missing')
        if extra:
            causes.append(f'{len(extra)} nets extra')
        if causes:
            print(f'FAIL {label}' + ', '.join(causes))
            return 1
        print(f'PASS {label}every net over {args.min_cap:g} fF within {100 * args.aim:g}% of the reference')
    return 0


if __name__ == '__main__':
    sys.exit(main())
