#!/usr/bin/env python3
import collections
import re
import sys


def family(pin):
    return re.sub(r'\[\d+\]', '[]', pin.split('/')[0])


def main(path, count=40):
    ends = collections.defaultdict(lambda: [0, 0.0])
    pairs = collections.defaultdict(lambda: [0, 0.0])
    paths = 0
    for line in open(path):
        fields = [f for f in line.split() if not f.startswith('(')]
        if len(fields) != 3:
            continue
        try:
            slack = float(fields[2])
        except ValueError:
            continue
        if slack >= 0:
            continue
        paths += 1
        start, end = family(fields[0]), family(fields[1])
        for table, key in ((ends, end), (pairs, (start, end))):
            table[key][0] += 1
            table[key][1] = min(table[key][1], slack)
    if paths == 0:
        sys.exit(f'{path}: no failing path read')
    print(f'{paths} failing paths')
    print('endpoint families')
    for key, (number, worst) in sorted(ends.items(), key=lambda item: item[1][1])[:count]:
        print(f'{worst:9.1f} {number:6d}  {key}')
    print('start and end families')
    for (start, end), (number, worst) in sorted(pairs.items(), key=lambda item: item[1][1])[:count]:
        print(f'{worst:9.1f} {number:6d}  {start} -> {end}')


if __name__ == '__main__':
    main(sys.argv[1])
