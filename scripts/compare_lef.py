#!/usr/bin/env python3
"""Compares the macro of two abstract LEFs: size, every pin's shapes, and, with --obs, the
obstructions, rectangle by rectangle. Prints one line per difference and a summary, and exits 1
on any difference or on a line inside a macro that it cannot read."""
import argparse
import re
import sys


def read_lef(path, macro_name):
    """Returns {'size': (w, h), 'pins': {name: sorted shapes}, 'obs': sorted shapes}."""
    macro = None
    pins = {}
    obs = []
    size = None
    section = None
    pin = None
    layer = None
    problems = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(';').split()
            if words[0] == 'MACRO':
                macro = words[1]
                continue
            if macro != macro_name:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == macro_name:
                macro = None
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                section, pin = 'pin', words[1]
                pins.setdefault(pin, [])
            elif words[0] == 'OBS':
                section = 'obs'
            elif words[0] == 'END' and section == 'pin' and len(words) > 1 and words[1] == pin:
                section, pin = None, None
            elif words[0] == 'END' and section in ('obs', 'port'):
                section = 'pin' if section == 'port' else None
            elif words[0] == 'PORT':
                section = 'port'
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                try:
                    rect = tuple(round(float(v), 4) for v in words[-4:])
                except ValueError:
                    problems.append(f'{path}:{number}: unread RECT line: {raw.strip()}')
                    continue
                if section == 'port':
                    pins[pin].append((layer, rect))
                elif section == 'obs':
                    obs.append((layer, rect))
                else:
                    problems.append(f'{path}:{number}: RECT outside a port or OBS')
            elif words[0] in ('CLASS', 'ORIGIN', 'FOREIGN', 'SYMMETRY', 'SITE', 'DIRECTION', 'USE',
                              'SHAPE', 'ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'ANTENNAPARTIALMETALAREA',
                              'ANTENNAPARTIALCUTAREA', 'ANTENNAMODEL', 'ANTENNAPARTIALMETALSIDEAREA',
                              'ANTENNAMAXAREACAR', 'ANTENNAMAXSIDEAREACAR', 'ANTENNAMAXCUTCAR',
                              'ANTENNAPARTIALCUTAREA', 'END', 'POLYGON', 'PROPERTY'):
                if words[0] == 'POLYGON':
                    problems.append(f'{path}:{number}: POLYGON is not compared')
            else:
                problems.append(f'{path}:{number}: unread line: {raw.strip()}')
    if size is None:
        problems.append(f'{path}: no macro {macro_name} with a SIZE')
    return {'size': size, 'pins': {k: sorted(v) for k, v in pins.items()}, 'obs': sorted(obs)}, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--obs', action='store_true', help='compare the obstructions too')
    args = parser.parse_args()
    reference, problems_a = read_lef(args.reference, args.macro)
    candidate, problems_b = read_lef(args.candidate, args.macro)
    failed = 0
    for problem in problems_a + problems_b:
        print(f'FAIL {problem}')
        failed += 1
    if reference['size'] != candidate['size']:
        print(f"FAIL size {reference['size']} against {candidate['size']}")
        failed += 1
    names = sorted(set(reference['pins']) | set(candidate['pins']))
    shapes = 0
    for name in names:
        a = reference['pins'].get(name)
        b = candidate['pins'].get(name)
        if a is None or b is None:
            print(f"FAIL pin {name} only in the {'candidate' if a is None else 'reference'}")
            failed += 1
        elif a != b:
            print(f'FAIL pin {name}: {len(a)} shapes against {len(b)}, '
                  f'first differing {sorted(set(a) ^ set(b))[:2]}')
            failed += 1
        else:
            shapes += len(a)
    if args.obs:
        if reference['obs'] != candidate['obs']:
            print(f"FAIL obstructions: {len(reference['obs'])} rectangles against {len(candidate['obs'])}, "
                  f"{len(set(reference['obs']) ^ set(candidate['obs']))} differ")
            failed += 1
    summary = (f"{args.macro}: size {candidate['size']}, {len(names)} pins with {shapes} equal shapes"
               + (f", {len(candidate['obs'])} obstruction rectangles" if args.obs else '')
               + f", {failed} differences")
    print(('PASS ' if not failed else 'FAIL ') + summary)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
