#!/usr/bin/env python3
"""Summarises scripts/lane_view_flat.tcl: for each corner, the slack at each lane input pin
of the top timed on one or more sets of lane views, against flat timing of both levels
through the same pin. Positive differences are views more optimistic than flat timing.
Paths launched by hclk are counted apart, since the top's SDC bounds them with
-ignore_clock_latency, which a view's setup value, holding the lane's own latency, does not
follow. Exits 1 when a table is missing, cannot be read, or covers other pins than flat
timing does."""
import argparse
import statistics
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip('\n').split('\t') != ['pin', 'launch_clock', 'slack_ns']:
            raise ValueError(f'{path}: unexpected header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                raise ValueError(f'{path}:{number}: cannot read {line!r}')
            rows[fields[0]] = (fields[1], float(fields[2]))
    if not rows:
        raise ValueError(f'{path}: no rows')
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--views', nargs='+', required=True, help='names of the view sets')
    args = parser.parse_args()
    failed = False
    for corner, check in (('fast', 'hold'), ('slow', 'setup')):
        try:
            flat = read_table(f'{args.dir}/flat_{corner}.tsv')
            views = {name: read_table(f'{args.dir}/{name}_{corner}.tsv') for name in args.views}
        except (OSError, ValueError) as error:
            print(f'lane view flat {corner}: FAIL: {error}')
            failed = True
            continue
        worst_flat = min(flat, key=lambda pin: flat[pin][1])
        print(f'lane view flat {corner} {check}: {len(flat)} pins, flat worst {flat[worst_flat][1]:.3f} ns '
              f'at {worst_flat}')
        for name, table in views.items():
            if table.keys() != flat.keys():
                print(f'lane view flat {corner} {name}: FAIL: {len(table.keys() ^ flat.keys())} pins '
                      f'timed on one side only')
                failed = True
                continue
            for launch in ('clk', 'hclk'):
                pins = [pin for pin in flat if flat[pin][0] == launch]
                if not pins:
                    continue
                differences = sorted(table[pin][1] - flat[pin][1] for pin in pins)
                print(f'lane view flat {corner} {check} {name}, {launch} launch: {len(pins)} pins, view minus '
                      f'flat {differences[0]:+.3f} to {differences[-1]:+.3f} ns '
                      f'(median {statistics.median(differences):+.3f})')
            worst = min(table, key=lambda pin: table[pin][1])
            print(f'lane view flat {corner} {check} {name}: worst {table[worst][1]:.3f} ns at {worst} '
                  f'(flat {flat[worst][1]:.3f} ns); at flat\'s worst pin {table[worst_flat][1]:.3f} ns')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
