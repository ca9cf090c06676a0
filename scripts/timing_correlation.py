#!/usr/bin/env python3

import argparse
import os
import sys

CHECKS = (("setup", "max", "slow_1p08V_125C"), ("hold", "min", "fast_1p32V_m40C"))


class Unreadable(Exception):
    pass


def worst_slacks(file_name, side, check, every_line):
    # sign-off calls the check at an output port "output setup", so only the last word counts
    if not os.path.isfile(file_name):
        raise Unreadable(f"{file_name}: missing")
    worst = {}
    with open(file_name) as facts:
        for number, line in enumerate(facts, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if fields[0] != "slack":
                if every_line:
                    raise Unreadable(f"{file_name}:{number}: not a slack line: {line[:80]}")
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") or not fields[5]:
                raise Unreadable(f"{file_name}:{number}: unparsed slack line: {line[:80]}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unreadable(f"{file_name}:{number}: unparsed slack {fields[4]!r}")
            role = fields[2].split()[-1] if fields[2].split() else ""
            if every_line and role not in ("setup", "hold", "recovery", "removal"):
                raise Unreadable(f"{file_name}:{number}: unknown check {fields[2]!r}")
            if every_line and (role in ("setup", "recovery")) != (fields[1] == "max"):
                raise Unreadable(f"{file_name}:{number}: check {fields[2]} on the {fields[1]} side")
            if fields[1] != side or role != check:
                continue
            if fields[5] not in worst or slack < worst[fields[5]]:
                worst[fields[5]] = slack
    if not worst:
        raise Unreadable(f"{file_name}: no {side} {check} slacks")
    return worst


def compare(mode, check, signoff, eco, count, limit_ps):
    ranked_signoff = sorted(signoff, key=signoff.get)[:count]
    ranked_eco = sorted(eco, key=eco.get)[:count]
    endpoints = ranked_signoff + [name for name in ranked_eco if name not in ranked_signoff]
    rows = []
    failures = 0
    for name in endpoints:
        ours = signoff.get(name)
        theirs = eco.get(name)
        if ours is None or theirs is None:
            verdict = "missing in sign-off" if ours is None else "missing in ECO"
            difference = None
        else:
            difference = (theirs - ours) * 1000
            verdict = "over" if abs(difference) > limit_ps else ""
        if verdict:
            failures += 1
        rows.append((mode, check, name, ours, theirs, difference, verdict))
    return rows, failures


def number(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-dir", required=True, help="sign-off run folder of the top")
    parser.add_argument("--eco-dir", required=True, help="folder of the ECO's MODE_CORNER.tsv files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    arguments = parser.parse_args()

    print(f"sign-off run: {arguments.signoff_dir}")
    print(f"ECO timing:   {arguments.eco_dir}")
    rows = []
    failures = 0
    problems = []
    for mode in arguments.modes:
        for check, side, corner in CHECKS:
            signoff_file = os.path.join(arguments.signoff_dir, "timing", mode, corner, "sta.tsv")
            eco_file = os.path.join(arguments.eco_dir, f"{mode}_{corner}.tsv")
            try:
                signoff = worst_slacks(signoff_file, side, check, every_line=False)
                eco = worst_slacks(eco_file, side, check, every_line=True)
            except Unreadable as problem:
                problems.append(str(problem))
                continue
            found, missed = compare(mode, check, signoff, eco, arguments.count, arguments.limit_ps)
            rows += found
            failures += missed

    width = max([len(row[2]) for row in rows] + [8])
    print(f"{'mode':<6} {'check':<6} {'endpoint':<{width}} {'sign-off':>9} {'ECO':>9} {'diff ps':>8}")
    for mode, check, name, ours, theirs, difference, verdict in rows:
        print(f"{mode:<6} {check:<6} {name:<{width}} {number(ours, 4):>9} {number(theirs, 4):>9} "
              f"{number(difference, 1):>8}  {verdict}".rstrip())
    for problem in problems:
        print(f"FAIL {problem}")
    if failures:
        print(f"FAIL {failures} endpoints differ by more than {arguments.limit_ps:g} ps or are missing on one side")
    if problems or failures:
        print("FAIL")
        sys.exit(1)
    worst = max(abs(row[5]) for row in rows)
    print(f"PASS {len(rows)} endpoints within {arguments.limit_ps:g} ps, largest difference {worst:.1f} ps")


if __name__ == "__main__":
    main()
