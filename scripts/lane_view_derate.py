#!/usr/bin/env python3
"""Compares the check values of a lane timing view at one corner with the constraints timed
on the routed lane for each input and data edge (flow/lane/view_checks.tcl), with the view
SDC's derates and without. With --expect nominal (write_timing_model's model) the nominal
column must reproduce the view, and --derated-view writes a copy whose checks hold the
derated constraints, which the views stage takes as the view. With --expect derated (the
view as written) the derated column must reproduce it. Prints, for each kind of check, how far
the derated constraint lies above the nominal one, writes the rows, and exits 1 when the
expected column does not reproduce a view value within 1 ps, when a check is in one file and
not the other, or when a line cannot be read."""
import argparse
import re
import statistics
import sys

# write_timing_model writes the reset's removal and recovery checks as hold and setup arcs
SIDE_TYPE = {'min': 'hold_rising', 'max': 'setup_rising'}
ROLES = {'min': {'hold', 'removal'}, 'max': {'setup', 'recovery'}}
VIEW_TYPES = {'hold_rising', 'setup_rising', 'removal_rising', 'recovery_rising'}
TOLERANCE_NS = 0.001
PIN = re.compile(r'\n    pin\("([^"]+)"\) \{\n.*?\n    \}', re.S)
ARC = re.compile(r'      timing\(\) \{\n.*?\n      \}', re.S)
VALUE = re.compile(r'(rise|fall)_constraint\((\w+)\) \{\s*values\("([^"]+)"\);')


def arc_kind(path, pin, arc_text):
    """The arc's check type, or None for an arc that is not a check."""
    kind = re.search(r'timing_type : (\w+);', arc_text)
    if not kind:
        raise ValueError(f'{path}: pin {pin}: an arc without timing_type')
    if kind.group(1) not in VIEW_TYPES:
        return None
    if kind.group(1) not in SIDE_TYPE.values():
        raise ValueError(f'{path}: pin {pin}: a {kind.group(1)} arc')
    related = re.search(r'related_pin : "([^"]+)";', arc_text)
    if not related or related.group(1) != 'clk':
        raise ValueError(f'{path}: pin {pin} {kind.group(1)}: not related to clk')
    return kind.group(1)


def read_view(path):
    """{(pin, timing_type, edge): value} for the scalar check arcs."""
    text = open(path).read()
    view = {}
    for pin in PIN.finditer(text):
        for arc in ARC.finditer(pin.group(0)):
            kind = arc_kind(path, pin.group(1), arc.group(0))
            if kind is None:
                continue
            values = VALUE.findall(arc.group(0))
            if not values or any(template != 'scalar' for _, template, _ in values):
                raise ValueError(f'{path}: pin {pin.group(1)} {kind}: not a scalar check')
            for edge, _, value in values:
                view[(pin.group(1), kind, edge)] = float(value)
    if not view:
        raise ValueError(f'{path}: no check arcs read')
    return text, view


def read_probe(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['port', 'side', 'edge', 'role', 'derated_ns', 'nominal_ns']:
            raise ValueError(f'{path}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if (len(fields) != 6 or fields[1] not in SIDE_TYPE or fields[2] not in ('rise', 'fall')
                    or fields[3] not in ROLES[fields[1]]):
                raise ValueError(f'{path}:{number}: cannot read {line!r}')
            rows[(fields[0], SIDE_TYPE[fields[1]], fields[2])] = (float(fields[4]), float(fields[5]))
    if not rows:
        raise ValueError(f'{path}: no rows')
    return rows


def derated_text(path, text, probe):
    """The view's text with each check value replaced by its derated constraint."""
    def pin_text(pin):
        def arc_text(arc):
            kind = arc_kind(path, pin.group(1), arc.group(0))
            if kind is None:
                return arc.group(0)
            def value_text(value):
                derated = probe[(pin.group(1), kind, value.group(1))][0]
                return value.group(0).replace(f'values("{value.group(3)}")', f'values("{derated:.5f}")')
            return VALUE.sub(value_text, arc.group(0))
        return ARC.sub(arc_text, pin.group(0))
    return PIN.sub(pin_text, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--view', required=True)
    parser.add_argument('--probe', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--rows', required=True, help='per-check output table')
    parser.add_argument('--expect', required=True, choices=('nominal', 'derated'),
                        help='the column that must reproduce the view')
    parser.add_argument('--derated-view', help='with --expect nominal: write the view with derated checks here')
    args = parser.parse_args()
    if args.derated_view and args.expect != 'nominal':
        parser.error('--derated-view needs --expect nominal')
    try:
        text, view = read_view(args.view)
        probe = read_probe(args.probe)
    except (OSError, ValueError) as error:
        print(f'lane view derate {args.corner}: FAIL: {error}')
        return 1
    failures = []
    for key in sorted(view.keys() - probe.keys()):
        failures.append(f'{" ".join(key)}: in the view, not timed on the lane')
    for key in sorted(probe.keys() - view.keys()):
        failures.append(f'{" ".join(key)}: timed on the lane, not in the view')
    gaps = {}
    with open(args.rows, 'w') as out:
        out.write('port\tcheck\tedge\tview_ns\tnominal_ns\tderated_ns\tderates_add_ns\n')
        for key in sorted(view.keys() & probe.keys()):
            derated, nominal = probe[key]
            value = view[key]
            expected = nominal if args.expect == 'nominal' else derated
            if abs(expected - value) > TOLERANCE_NS:
                failures.append(f'{" ".join(key)}: {args.expect} {expected:.4f} ns against the view\'s {value:.4f} ns')
            gaps.setdefault(key[1], []).append((derated - nominal, f'{key[0]} ({key[2]})'))
            out.write('\t'.join(key) + f'\t{value:.5f}\t{nominal:.5f}\t{derated:.5f}\t{derated - nominal:.5f}\n')
    for kind in sorted(gaps):
        values = gaps[kind]
        worst = max(values)
        print(f'lane view derate {args.corner} {kind}: {len(values)} values, the derated constraint above '
              f'the nominal one by {min(values)[0]:.3f} to {worst[0]:.3f} ns (median '
              f'{statistics.median(v for v, _ in values):.3f}), most at {worst[1]}')
    for line in failures[:20]:
        print(f'  {line}')
    if failures:
        print(f'lane view derate {args.corner}: FAIL: {len(failures)} differences')
        return 1
    if args.derated_view:
        with open(args.derated_view, 'w') as out:
            out.write(derated_text(args.view, text, probe))
        print(f'lane view derate {args.corner}: derated view written to {args.derated_view}')
    print(f'lane view derate {args.corner}: view reproduced: the {args.expect} constraints give the view\'s '
          f'values within {TOLERANCE_NS * 1000:.0f} ps at every check')
    return 0


if __name__ == '__main__':
    sys.exit(main())
