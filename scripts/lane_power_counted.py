#!/usr/bin/env python3
"""Checks that a top's power run counted each bse_lane at the power of the lane run that it
names: the number in the top log's note 'each bse_lane counts with the N mW of its own run'
must equal the lane report's power_mw as sign-off rounds it (four significant digits).
Exits 1, with a FAIL line, when the note is missing, appears more than once or differs."""
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        print('usage: lane_power_counted.py LANE_REPORT_JSON TOP_LOG')
        return 2
    report, log = sys.argv[1:]
    try:
        lane = float(json.load(open(report))['figures']['power_mw'])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f'FAIL no lane power in {report}: {error}')
        return 1
    try:
        text = open(log).read()
    except OSError as error:
        print(f'FAIL no top log {log}: {error}')
        return 1
    counted = re.findall(r'each bse_lane counts with the ([0-9.eE+-]+) mW of its own run', text)
    if len(counted) != 1:
        print(f'FAIL the top log {log} has {len(counted)} notes of the lane power counted, not one')
        return 1
    value = float(counted[0])
    if abs(value - lane) > 5e-4 * abs(lane) + 1e-9:
        print(f'FAIL the top counted each bse_lane at {value} mW, the lane run gave {lane:.6g} mW ({log})')
        return 1
    print(f'PASS the top counted each bse_lane at {value} mW, the lane run gave {lane:.6g} mW')
    return 0


if __name__ == '__main__':
    sys.exit(main())
