#!/usr/bin/env python3
"""Choose between the ECO's two routed rounds by their setup at SS.

Each file holds "worst_ps failing_endpoints" from flow/eco_judge.tcl. The
round with the higher worst slack is kept; on a tie, the one with fewer
failing endpoints, and then the first round. The first line printed names
the round. A file that can't be read stops the choice with an error.
"""

import sys


def read(path):
    with open(path) as channel:
        fields = channel.read().split()
    if len(fields) != 2:
        raise ValueError(f'{path}: expected "worst_ps failing", found {fields}')
    return float(fields[0]), int(fields[1])


def main():
    if len(sys.argv) != 3:
        print('usage: eco_choose.py ROUND1 ROUND2', file=sys.stderr)
        return 2
    try:
        first, second = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f'eco: choice failed: {error}', file=sys.stderr)
        return 1
    better = second[0] > first[0] or (second[0] == first[0] and second[1] < first[1])
    chosen = 2 if better else 1
    print(f'round {chosen} kept')
    print(f'round 1: worst setup at SS {first[0]:+.1f} ps, {first[1]} endpoints below 0')
    print(f'round 2: worst setup at SS {second[0]:+.1f} ps, {second[1]} endpoints below 0')
    return 0


if __name__ == '__main__':
    sys.exit(main())
