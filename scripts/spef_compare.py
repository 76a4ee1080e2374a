#!/usr/bin/env python3
"""Compares the extracted capacitance of the nets whose names match a pattern in two SPEF files (rev A's and
rev B's final extraction, say): each net's total capacitance in both, and for the nets that changed most, the
coupling capacitance to each other net that changed most.

Usage: spef_compare.py BEFORE.spef AFTER.spef [--nets REGEX] [--top N] [--min-ff F]

An analysis aid for the run records, not a check. It stops on a file without *NAME_MAP or *D_NET, and on a
*CAP line of a form that it does not read.
"""
import argparse
import collections
import re
import sys


def load(path, pattern):
    names = {}
    nets = {}
    seen_map = False
    with open(path) as spef:
        mode = None
        current = None
        section = None
        for number, line in enumerate(spef, 1):
            if line.startswith('*NAME_MAP'):
                mode = 'map'
                seen_map = True
                continue
            if mode == 'map':
                if re.match(r'^\*\d+\s', line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                mode = None
            if line.startswith('*D_NET'):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = name if pattern.search(name) else None
                if current is not None:
                    nets[current] = {'total': float(fields[2]), 'coupling': collections.Counter()}
                section = None
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*RES') or line.startswith('*END') or line.startswith('*CONN'):
                section = None
                continue
            if section == 'cap' and line.strip():
                fields = line.split()
                if len(fields) == 4:
                    # Either node may be this net's: take the other one's net.
                    first, second = (names.get(f.split(':')[0], f.split(':')[0]) for f in fields[1:3])
                    other = second if first == current else first
                    nets[current]['coupling'][other] += float(fields[3])
                elif len(fields) != 3:
                    sys.exit(f'spef_compare: unread *CAP line {number} of {path}: {line.strip()}')
    if not seen_map:
        sys.exit(f'spef_compare: {path} has no *NAME_MAP')
    if not nets:
        sys.exit(f'spef_compare: {path} has no *D_NET matching {pattern.pattern}')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--nets', default='.', help='regular expression for the net names')
    parser.add_argument('--top', type=int, default=10, help='nets to list')
    parser.add_argument('--min-ff', type=float, default=0.2, help='change in fF above which couplings are listed')
    args = parser.parse_args()
    pattern = re.compile(args.nets)
    before = load(args.before, pattern)
    after = load(args.after, pattern)
    missing = sorted(set(before) ^ set(after))
    rows = sorted(((after[n]['total'] - before[n]['total']) * 1000, n) for n in set(before) & set(after))
    rows.sort(key=lambda row: -abs(row[0]))
    print(f'{len(before)} nets in {args.before}, {len(after)} in {args.after}, {len(missing)} in one only')
    for change, name in rows[:args.top]:
        print(f'{name:48s} {before[name]["total"] * 1000:8.3f} fF -> {after[name]["total"] * 1000:8.3f} fF  '
              f'{change:+7.3f}')
        if abs(change) >= args.min_ff:
            old = before[name]['coupling']
            new = after[name]['coupling']
            changes = sorted(((new[k] - old[k]) * 1000, k) for k in set(old) | set(new) if k != name)
            changes.sort(key=lambda row: -abs(row[0]))
            for delta, other in changes[:4]:
                print(f'    coupling to {other:44s} {delta:+7.3f} fF')


if __name__ == '__main__':
    main()
