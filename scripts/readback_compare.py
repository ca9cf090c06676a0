#!/usr/bin/env python3
"""usage: readback_compare.py [--report-only] [--tolerance NS] [--label TEXT] [--table TSV] [--mode MODE]
                             LIBERTY_TSV FLAT_TSV [LIBERTY_TSV FLAT_TSV ...]

The Liberty view is optimistic where it asks less setup or hold of an input than flat timing,
or gives an output a later earliest or an earlier latest clock-to-output. Every port beyond the
tolerance is counted, and a port timed on one side only fails. Both files of a pair must be of
one corner and one mode (func where the header names none), and of MODE where it is given.
"""

import argparse
import statistics
import sys

FIGURES = {
    "input": (("setup or recovery", "late", 1), ("hold or removal", "early", 1)),
    "output": (("clock to output, latest", "late", 1), ("clock to output, earliest", "early", -1)),
}
GROUPS = {
    "sum": "sum_* inputs",
    "ahb_in": "AHB-Lite inputs",
    "reset": "rst_n",
    "test": "test_mode, scan_en",
    "scan_in": "scan_in",
    "res": "res_* outputs",
    "hrdata": "hrdata outputs",
    "ahb_status": "hreadyout, hresp",
    "scan_out": "scan_out",
}


def read_figures(path):
    ports = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# side"):
                header = line
                continue
            fields = line.split("\t")
            if fields[0] == "latency":
                continue
            if len(fields) != 5 or fields[0] not in GROUPS or fields[2] not in FIGURES:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            group, port, direction, late, early = fields
            values = {}
            for name, value in (("late", late), ("early", early)):
                values[name] = None if value == "none" else float(value)
            ports[port] = (group, direction, values)
    if header is None or not ports:
        raise ValueError(f"{path}: no port figures")
    return header, ports


def header_mode(header):
    words = header.split()
    return words[6] if len(words) > 6 and words[5] == "mode" else "func"


def compare(liberty_path, flat_path, tolerance, rows, expected_mode):
    liberty_header, liberty = read_figures(liberty_path)
    flat_header, flat = read_figures(flat_path)
    if liberty_header.split()[2] != "liberty" or flat_header.split()[2] != "flat":
        raise ValueError(f"{liberty_path} and {flat_path} are not a Liberty and a flat side, in that order")
    corner = liberty_header.split()[4]
    if flat_header.split()[4] != corner:
        raise ValueError(f"{liberty_path} and {flat_path} are not of one corner")
    mode = header_mode(liberty_header)
    if header_mode(flat_header) != mode:
        raise ValueError(f"{liberty_path} and {flat_path} are not of one mode")
    if expected_mode and mode != expected_mode:
        raise ValueError(f"{liberty_path} and {flat_path} are of {mode} mode, not {expected_mode}")
    problems = []
    missing = sorted(set(liberty) ^ set(flat))
    if missing:
        problems.append(f"ports in one file only: {' '.join(missing[:8])}")
    unconstrained = []
    collected = {}
    for port in sorted(set(liberty) & set(flat)):
        group, direction, liberty_values = liberty[port]
        flat_values = flat[port][2]
        for figure, key, sign in FIGURES[direction]:
            ours, theirs = liberty_values[key], flat_values[key]
            if ours is None and theirs is None:
                unconstrained.append(port)
                continue
            if ours is None or theirs is None:
                problems.append(f"{port} {figure}: timed on one side only")
                continue
            optimism = sign * (theirs - ours)
            collected.setdefault((group, figure, sign), []).append((optimism, port, ours, theirs))
    order = [figure for figures in FIGURES.values() for figure, _, _ in figures]
    for (group, figure, sign), values in sorted(collected.items(),
                                                key=lambda item: (list(GROUPS).index(item[0][0]), order.index(item[0][1]))):
        worst = max(values)
        pessimistic = min(values)
        typical = statistics.median(value[0] for value in values)
        over = [value for value in values if value[0] > tolerance]
        # the limiting port of the group on each side: the largest requirement or the earliest output
        limit = min if sign < 0 else max
        rows.append((GROUPS[group], figure, corner, len(values), limit(value[2] for value in values),
                     limit(value[3] for value in values), typical, worst[0], worst[1], -pessimistic[0],
                     pessimistic[1], len(over)))
        if over:
            names = " ".join(value[1] for value in sorted(over, reverse=True)[:6]) + (" and more" if len(over) > 6 else "")
            problems.append(f"{GROUPS[group]} {figure}: Liberty optimistic by more than {tolerance:.3f} ns at "
                            f"{len(over)} of {len(values)} ports, worst {worst[0]:.3f} ns at {worst[1]}: {names}")
    unconstrained = sorted(set(unconstrained))
    if unconstrained:
        print(f"note: {corner}: {len(unconstrained)} ports untimed on both sides: {' '.join(unconstrained[:6])}"
              + (" and more" if len(unconstrained) > 6 else ""))
    return corner, problems


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--report-only", action="store_true")
    parser.add_argument("--label", default="Liberty against flat")
    parser.add_argument("--table")
    parser.add_argument("--mode")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.files) % 2:
        raise SystemExit(__doc__)

    rows = []
    verdicts = []
    failed = False
    for index in range(0, len(arguments.files), 2):
        try:
            corner, problems = compare(arguments.files[index], arguments.files[index + 1], arguments.tolerance,
                                       rows, arguments.mode)
        except (OSError, ValueError) as error:
            verdicts.append(f"FAIL {error}")
            failed = True
            continue
        prefix = "note:" if arguments.report_only else ("FAIL" if problems else "PASS")
        verdicts.extend(f"  {problem}" for problem in problems)
        verdicts.append(f"{prefix} {arguments.label}, {corner}: {len(problems)} port groups or ports "
                        f"beyond {arguments.tolerance:.3f} ns")
        failed = failed or (bool(problems) and not arguments.report_only)

    print(f"{arguments.label}: the limiting port's figure on each side, in ns")
    print("optimism: median and worst, positive where the Liberty view is optimistic; pessimism: worst")
    print(f"{'group':<18} {'figure':<26} {'corner':<6} {'ports':>5} {'Liberty':>8} {'flat':>8} "
          f"{'median':>8} {'optimism':>8} {'port':<14} {'pessimism':>9}  port")
    for group, figure, corner, count, ours, theirs, typical, worst, port, pessimism, pessimistic_port, _ in rows:
        print(f"{group:<18} {figure:<26} {corner:<6} {count:>5} {ours:>8.3f} {theirs:>8.3f} {typical:>8.3f} "
              f"{worst:>8.3f} {port:<14} {pessimism:>9.3f}  {pessimistic_port}")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("group\tfigure\tcorner\tports\tliberty_limit\tflat_limit\toptimism_typical\toptimism_worst"
                         "\tworst_port\tpessimism_worst\tpessimistic_port\tover\n")
            for row in rows:
                handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    for line in verdicts:
        print(line)
    if arguments.report_only:
        print(f"PASS {arguments.label}: reported, not judged" if not failed else f"FAIL {arguments.label}: unread input")
        return 1 if failed else 0
    print(f"{'FAIL' if failed else 'PASS'} {arguments.label}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
