#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

CHECKS = (("setup", "max", "slow_1p08V_125C"), ("hold", "min", "fast_1p32V_m40C"))
COUNT = 5
# sign-off writes four digits in its reports and six in sta.tsv
TOLERANCE_NS = 0.00011
RERUN_TIMEOUT_S = 1800

PIN_LINE = re.compile(
    r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^()]+)\)\s*$")
ITEM_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.+?)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(
    r"Startpoint: (\S+)(?:\s+\(([^)]*)\))?\s+Endpoint: (\S+)(?:\s+\(([^)]*)\))?\s+"
    r"Path Group: (.+?)\s+Path Type: (max|min)\s", re.S)
ITEMS = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
    r"(input|output) external delay|clock uncertainty|clock reconvergence pessimism|"
    r"library (setup|hold|recovery|removal) time|(max|min)_delay|clock gating (setup|hold) time|"
    r"time borrowed from (startpoint|endpoint)")


class Unparsed(Exception):
    pass


class Stage:
    def __init__(self, match):
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        self.fanout = int(fanout) if fanout else None
        self.cap = float(cap) if cap else None
        self.slew = float(slew)
        self.delay = float(delay)
        self.time = float(time)
        self.pin = pin
        self.cell = cell

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin else self.pin


class Path:
    # figures that a path's report can leave out
    launch_clock = None
    launch_edge = 0.0
    input_delay = None
    launch_latency = None
    capture_clock = None
    capture_edge = None
    capture_latency = None
    output_delay = None
    path_delay = None
    library_time = None
    library_check = None


def macro_kind(cell):
    if cell in ("in", "out"):
        return None
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM"
    if cell.startswith("sg13g2_"):
        return None
    return cell


def parse_section(lines, where):
    entries = []
    total = None
    for line in lines:
        if not line.strip():
            continue
        match = TOTAL_LINE.match(line)
        if match:
            total = float(match.group(1))
            break
        match = PIN_LINE.match(line)
        if match:
            entries.append(("pin", Stage(match)))
            continue
        match = ITEM_LINE.match(line)
        if match and ITEMS.fullmatch(match.group(3)):
            entries.append(("item", match.group(3), float(match.group(1)), float(match.group(2))))
            continue
        raise Unparsed(f"{where}: unparsed line: {line.strip()}")
    if total is None:
        raise Unparsed(f"{where}: no total in section")
    return entries, total


def parse_path(block, where):
    header = HEADER.search(block)
    if not header:
        raise Unparsed(f"{where}: unparsed path header")
    path = Path()
    path.start, path.start_note, path.end, path.end_note, path.group, path.side = header.groups()
    path.start_note = path.start_note or ""
    path.end_note = path.end_note or ""
    where = f"{where}: path {path.start} to {path.end}"

    lines = block.splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"-{20,}", line.strip())]
    if len(rules) != 3:
        raise Unparsed(f"{where}: expected 3 rules in the path table, found {len(rules)}")
    # the first section ends at "data arrival time", the second at "data required time"
    body = lines[rules[0] + 1:rules[1]]
    split = next((index for index, line in enumerate(body) if TOTAL_LINE.match(line)), None)
    if split is None:
        raise Unparsed(f"{where}: no data arrival time")
    arrival_entries, arrival = parse_section(body[:split + 1], where)
    required_entries, required = parse_section(body[split + 1:], where)
    slack = None
    for line in lines[rules[2] + 1:]:
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        raise Unparsed(f"{where}: no slack line")
    expected = required - arrival if path.side == "max" else arrival - required
    if abs(expected - slack) > 0.0002:
        raise Unparsed(f"{where}: slack {slack} does not follow from {required} and {arrival}")
    path.slack = slack
    path.arrival = arrival

    # launch side: clock edge, the clock pin of the startpoint, then the data
    items = [entry for entry in arrival_entries if entry[0] == "item"]
    for entry in items:
        match = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", entry[1])
        if match:
            path.launch_clock = match.group(1)
            path.launch_edge = entry[3]
            break
    if path.launch_clock is None:
        match = re.search(r"clocked by (\S+)", path.start_note)
        if match:
            path.launch_clock = match.group(1)
    start_index = None
    for index, entry in enumerate(arrival_entries):
        if entry[0] == "item" and entry[1] == "input external delay":
            path.input_delay = entry[2]
            start_index = index
            previous = [earlier for earlier in arrival_entries[:index] if earlier[0] == "pin"]
            if previous and path.launch_clock:
                path.launch_latency = previous[-1][1].time - path.launch_edge
            break
    if start_index is None:
        for index, entry in enumerate(arrival_entries):
            if entry[0] == "pin" and entry[1].pin.startswith(path.start + "/"):
                start_index = index
                path.launch_latency = entry[1].time - path.launch_edge
                break
    if start_index is None:
        raise Unparsed(f"{where}: cannot find where the data path starts")
    data = [entry[1] for entry in arrival_entries[start_index + 1:] if entry[0] == "pin"]
    if len(data) < 2:
        raise Unparsed(f"{where}: data path too short")
    if abs(data[-1].time - arrival) > 0.0002:
        raise Unparsed(f"{where}: last pin does not reach the arrival time")
    start_time = arrival_entries[start_index][1].time if arrival_entries[start_index][0] == "pin" \
        else arrival_entries[start_index][3]
    path.data_delay = arrival - start_time
    path.data = data
    path.start_pin = data[0].pin
    path.end_pin = data[-1].pin
    path.start_cell = data[0].cell
    path.end_cell = data[-1].cell

    # capture side
    clock_pins = [entry[1] for entry in required_entries if entry[0] == "pin"]
    for entry in required_entries:
        if entry[0] != "item":
            continue
        label, delay = entry[1], entry[2]
        match = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", label)
        if match:
            path.capture_clock = match.group(1)
            path.capture_edge = entry[3]
        elif label == "output external delay":
            path.output_delay = -delay
        elif label in ("max_delay", "min_delay"):
            path.path_delay = delay
        elif label.startswith("library ") or label.startswith("clock gating "):
            path.library_time = -delay if path.side == "max" else delay
            path.library_check = label.split()[-2]
    if clock_pins and path.capture_edge is not None:
        path.capture_latency = clock_pins[-1].time - path.capture_edge
    if path.capture_clock is None:
        match = re.search(r"clocked by (\S+)", path.end_note)
        if match:
            path.capture_clock = match.group(1)

    check = "setup" if path.side == "max" else "hold"
    if path.library_check in ("recovery", "removal"):
        check = path.library_check
    elif path.end_cell == "out":
        check = "output " + check
    path.check = check
    return path


def parse_report(file_name):
    if not os.path.isfile(file_name):
        raise Unparsed(f"{file_name}: missing")
    with open(file_name) as report:
        text = report.read()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = [parse_path(block, file_name) for block in blocks if block.startswith("Startpoint: ")]
    if not paths and "No paths found" not in text:
        raise Unparsed(f"{file_name}: no paths")
    return paths


def endpoint_slacks(file_name, side, check):
    if not os.path.isfile(file_name):
        raise Unparsed(f"{file_name}: missing")
    worst = {}
    with open(file_name) as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Unparsed(f"{file_name}:{number}: unparsed slack line")
            if fields[1] != side or fields[2].split()[-1] != check:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unparsed(f"{file_name}:{number}: unparsed slack {fields[4]!r}")
            if fields[5] not in worst or slack < worst[fields[5]]:
                worst[fields[5]] = slack
    if not worst:
        raise Unparsed(f"{file_name}: no {side} {check} slacks")
    return worst


def worst_of(paths, check):
    chosen = {}
    for path in paths:
        if path.check.split()[-1] != check:
            continue
        if path.end_pin not in chosen or path.slack < chosen[path.end_pin].slack:
            chosen[path.end_pin] = path
    return sorted(chosen.values(), key=lambda path: path.slack)[:COUNT]


def disagreement(chosen, slacks):
    expected = sorted(slacks.values())[:COUNT]
    if len(chosen) != len(expected):
        return f"{len(chosen)} paths where sta.tsv has {len(expected)}"
    for path, slack in zip(chosen, expected):
        if abs(path.slack - slack) > TOLERANCE_NS:
            return f"slack {path.slack:.4f} ns where sta.tsv has {slack:.4f} ns"
        if path.end_pin not in slacks or abs(slacks[path.end_pin] - path.slack) > TOLERANCE_NS:
            return f"endpoint {path.end_pin} does not match sta.tsv"
    return None


RERUN_TCL = r"""
namespace eval ::so {}
set file [open $::env(PATHS_SIGNOFF_TCL)]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper|held_back) } $line]} {
    eval $line
  }
}
close $file
if {[llength $::so::held_back] || $::so::spef eq ""} {
  puts "FAIL sign-off's session holds commands back or reads no SPEF, which this run does not repeat"
  exit 1
}

suppress_message STA 1212
foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
read_parasitics

source $::so::helper
set ::clock_tree_built 1
foreach {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach sdc $::so::sdc {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
# Recovery and removal stay off, so that reset paths do not take the places of setup and hold
# paths in a group of five.
sta::set_recovery_removal_checks_enabled 0
sta::set_gated_clk_checks_enabled 1

# the SDC's arrival queries leave reduced net models behind, as in sign-off
read_parasitics

set_cmd_units -time ns -capacitance fF -resistance kohm
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > hold.rpt
puts [format "worst setup %.4f ns, hold %.4f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "paths reported"
"""


def rerun(folder, work, threads):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "paths.tcl")
    with open(script, "w") as out:
        out.write(RERUN_TCL.lstrip())
    log_name = os.path.join(work, "sta.log")
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", "paths.tcl"]
    environment = dict(os.environ, PATHS_SIGNOFF_TCL=os.path.abspath(os.path.join(folder, "sta.tcl")))
    print(f"  rerun in {work}: {' '.join(command)}", flush=True)
    with open(log_name, "w") as log:
        try:
            result = subprocess.run(command, cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RERUN_TIMEOUT_S)
        except FileNotFoundError:
            raise Unparsed("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise Unparsed(f"{log_name}: OpenSTA timed out after {RERUN_TIMEOUT_S} s")
    with open(log_name) as log:
        text = log.read()
    if result.returncode != 0 or "paths reported" not in text:
        raise Unparsed(f"{log_name}: OpenSTA failed (exit {result.returncode})")


def ns(value):
    return f"{value + 0.0:.2f} ns".replace("-0.00", "0.00")


def stage_text(stage):
    load = f", {stage.cap:.0f} fF, fanout {stage.fanout}" if stage.cap is not None else ""
    return f"``{stage.instance}`` ({stage.cell}{load}) {ns(stage.delay)}"


def describe(path):
    def side_kind(cell, is_start):
        if cell in ("in", "out"):
            return "input port" if cell == "in" else "output port"
        macro = macro_kind(cell)
        if macro == "SRAM":
            return "SRAM read" if is_start else "SRAM write"
        if macro:
            return f"{macro} {'output' if is_start else 'input'}"
        if is_start:
            return "register"
        note = path.end_note
        if "flip-flop" in note or "latch" in note or "check against" in note:
            return "register"
        if "antenna" in cell:
            return "antenna diode"
        return "cell pin"

    start = side_kind(path.start_cell, True)
    end = side_kind(path.end_cell, False)
    kind = "register to register" if (start, end) == ("register", "register") else f"{start} to {end}"
    if start == "SRAM read" and end == "register":
        kind = "SRAM read"
    if start == "register" and end == "SRAM write":
        kind = "SRAM write"
    if path.launch_clock and path.capture_clock and path.launch_clock != path.capture_clock:
        kind = f"clock-domain crossing ({path.launch_clock} to {path.capture_clock}), {kind}"
    if path.end_pin.endswith("/SCD"):
        kind += ", scan input"
    if path.path_delay is not None:
        kind += f", {'max' if path.side == 'max' else 'min'} delay"

    reasons = []
    if path.input_delay is not None and path.launch_clock:
        reasons.append(f"input delay {ns(path.input_delay)}")
    if path.output_delay is not None and path.end_cell == "out":
        reasons.append(f"output delay {ns(path.output_delay)}")
    if path.path_delay is not None:
        reasons.append(f"{'max' if path.side == 'max' else 'min'}_delay {path.path_delay:.3f} ns without clock latency")
    if macro_kind(path.start_cell):
        reasons.append(f"{macro_kind(path.start_cell)} clock-to-output {ns(path.data[0].delay)}")
    if macro_kind(path.end_cell) and path.library_time is not None:
        reasons.append(f"{macro_kind(path.end_cell)} {path.library_check} time {ns(path.library_time)}")

    cells = [stage for stage in path.data[1:] if stage.fanout is not None]
    if cells:
        text = f"data {ns(path.data_delay)} through {len(cells)} {'cell' if len(cells) == 1 else 'cells'}"
        buffers = len([stage for stage in cells if stage.cell.startswith("sg13g2_buf_")])
        delay_cells = len([stage for stage in cells if stage.cell.startswith("sg13g2_dlygate")])
        counted = [f"{count} {name}{'' if count == 1 else 's'}"
                   for count, name in ((buffers, "buffer"), (delay_cells, "delay cell")) if count]
        if counted:
            text += f" ({' and '.join(counted)})"
    else:
        text = f"data {ns(path.data_delay)} with no cell between the registers"
    reasons.append(text)
    driving = [stage for stage in path.data
               if stage.fanout is not None and stage.cell != "in" and not macro_kind(stage.cell)]
    ranked = sorted(driving, key=lambda stage: stage.delay, reverse=True)
    if ranked and path.side == "max":
        largest = [ranked[0]] + [stage for stage in ranked[1:2] if stage.delay >= 0.5 * ranked[0].delay]
        reasons.append("largest " + " and ".join(stage_text(stage) for stage in largest))
    last_wire = path.data[-1]
    if last_wire.delay >= 0.05:
        reasons.append(f"last wire {ns(last_wire.delay)}")
    if path.library_time is not None and not macro_kind(path.end_cell) and abs(path.library_time) >= 0.5:
        reasons.append(f"{path.library_check} time {ns(path.library_time)}")

    if path.launch_latency is not None and path.capture_latency is not None and path.path_delay is None:
        skew = path.capture_latency - path.launch_latency
        against = skew < 0 if path.side == "max" else skew > 0
        if abs(skew) >= 0.05:
            reasons.append(f"skew {skew:+.2f} ns" + (f" against {path.side == 'max' and 'setup' or 'hold'}" if against else ""))
    return kind, ", ".join(reasons)


def literal(text):
    return f"``{text}``"


def table_rows(rows):
    lines = []
    for row in rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines


def write_rst(level, run_dir, selections, out_name):
    relative_run = os.path.relpath(run_dir)
    lines = [f"Worst paths of {level}, from the sign-off run in ``{relative_run}``. "
             f"Setup is read at {CHECKS[0][2]} and hold at {CHECKS[1][2]}, five paths in each mode, "
             "each to a different endpoint."]
    rerun_notes = [note for _, _, _, note in selections if note]
    if rerun_notes:
        lines[0] += " " + " ".join(rerun_notes)
    lines += ["",
              "Each stage delay is measured from the pin above it in the report, so it includes the wire "
              "into the cell. Skew is the capture clock latency less the launch clock latency, and for a port "
              "the register that its budget counts from stands for the register outside. Skew under 50 ps is not listed.",
              "",
              f".. list-table:: Worst paths of {level}",
              "   :header-rows: 1",
              "   :widths: 6 6 22 22 14 7 33",
              ""]
    rows = [["Mode", "Check", "Start", "End", "Kind", "Slack (ns)", "Delay set by"]]
    for mode, check, paths, _ in selections:
        for path in paths:
            kind, reason = describe(path)
            rows.append([mode, path.check, literal(path.start_pin), literal(path.end_pin), kind,
                         f"{path.slack:.4f}", reason])
    lines += table_rows(rows)
    text = "\n".join(lines) + "\n"
    check_rst(text, out_name)
    with open(out_name, "w") as out:
        out.write(text)
    return rows


def check_rst(text, name):
    try:
        import docutils.core
        import docutils.utils
    except ImportError:
        raise Unparsed("docutils is not installed, so the table cannot be checked")
    settings = {"report_level": docutils.utils.Reporter.WARNING_LEVEL, "halt_level": docutils.utils.Reporter.WARNING_LEVEL,
                "warning_stream": sys.stderr}
    try:
        docutils.core.publish_doctree(text, source_path=name, settings_overrides=settings)
    except docutils.utils.SystemMessage as message:
        raise Unparsed(f"{name}: not valid reStructuredText: {message}")


def level_paths(level, run_dir, modes, work_dir, threads):
    selections = []
    for mode in modes:
        for check, side, corner in CHECKS:
            folder = os.path.join(run_dir, "timing", mode, corner)
            report = os.path.join(folder, f"{check}.rpt")
            slacks = endpoint_slacks(os.path.join(folder, "sta.tsv"), side, check)
            chosen = worst_of(parse_report(report), check)
            problem = disagreement(chosen, slacks)
            note = ""
            if problem:
                print(f"  {report}: {problem}, so its paths are reported again")
                work = os.path.join(work_dir, level, mode, corner)
                rerun(folder, work, threads)
                report = os.path.join(work, f"{check}.rpt")
                chosen = worst_of(parse_report(report), check)
                again = disagreement(chosen, slacks)
                if again:
                    raise Unparsed(f"{report}: {again}")
                note = (f"The {mode} {check} paths were reported again by OpenSTA from that run's own inputs "
                        f"(``{os.path.relpath(report)}``) with recovery and removal checks off, because "
                        f"sign-off's {check}.rpt lacks some of the five worst {check} endpoints in its sta.tsv.")
            print(f"  {mode} {check} at {corner}: {report}, worst {chosen[0].slack:.4f} ns")
            selections.append((mode, check, chosen, note))
    return selections


def run_top(run_dir):
    summary = os.path.join(run_dir, "report.json")
    if not os.path.isfile(summary):
        raise Unparsed(f"{run_dir}: no sign-off run (report.json is missing)")
    with open(summary) as facts:
        try:
            return json.load(facts)["top"]
        except (ValueError, KeyError):
            raise Unparsed(f"{summary}: no top named")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, one for each level")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", default="build/paths")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failed = False
    for run_dir in arguments.runs:
        level = os.path.basename(os.path.normpath(run_dir))
        try:
            level = run_top(run_dir)
            out_name = os.path.join(arguments.out, f"{level}_worst_paths.rst")
            if os.path.exists(out_name):
                os.remove(out_name)
            print(f"{level}: reading the sign-off run in {run_dir}")
            selections = level_paths(level, run_dir, arguments.modes, os.path.join(arguments.out, "sta"),
                                     arguments.threads)
            rows = write_rst(level, run_dir, selections, out_name)
        except Unparsed as problem:
            print(f"FAIL {level}: {problem}")
            failed = True
            continue
        for row in rows[1:]:
            print(f"  {row[0]:<5} {row[1]:<12} {row[5]:>8}  {row[2].strip('`')} -> {row[3].strip('`')}  [{row[4]}]")
        print(f"  written to {out_name}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
