#!/usr/bin/env python3
"""usage: antenna_lef.py ABSTRACT_LEF ROUTED_DEF OUTPUT_LEF TECH_LEF CELL_LEF..."""

import re
import sys
from collections import defaultdict


def lef_statements(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                yield line


def read_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in lef_statements(path):
            words = line.replace(";", " ").split()
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                cells[macro][pin] = {"gate": 0.0, "diff": 0.0}
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and not pin and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                key = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                cells[macro][pin][key] = max(cells[macro][pin][key], float(words[1]))
    return cells


def read_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in lef_statements(tech_lef):
        words = line.replace(";", " ").split()
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[0] == "TYPE":
            routing = words[1] == "ROUTING"
        elif layer and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def def_sections(path):
    """Yields (section, statement) for the COMPONENTS, PINS and NETS sections."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    yield "UNITS", stripped
                continue
            if stripped == "END " + section:
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement)
                statement = []


def wire_areas(statement, widths, dbu):
    """Metal area on each layer of one net's routed wiring, in um2."""
    areas = defaultdict(float)
    routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", statement, maxsplit=1)
    if len(routing) < 2:
        return areas
    wiring = re.split(r"\s\+\s(?!MASK)", " " + routing[1])[0]
    for path in re.split(r"\sNEW\s", " " + wiring):
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        width = widths.get(layer)
        if width is None:
            raise SystemExit(f"antenna_lef: no width for layer {layer}")
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token.startswith("RECT"):
                x1, y1, x2, y2 = (float(value) / dbu for value in re.findall(r"-?\d+", token))
                areas[layer] += abs(x2 - x1) * abs(y2 - y1)
                continue
            if not token.startswith("("):
                continue
            values = token.strip("()").split()
            x = last[0] if values[0] == "*" else float(values[0]) / dbu
            y = last[1] if values[1] == "*" else float(values[1]) / dbu
            if last is not None:
                length = abs(x - last[0]) + abs(y - last[1])
                areas[layer] += width * (length + width)
            last = (x, y)
    return areas


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    abstract, routed, output, tech_lef = sys.argv[1:5]
    cells = read_cells(sys.argv[5:])
    widths = read_widths(tech_lef)

    dbu = 1000.0
    masters = {}
    pin_nets = {}
    figures = {}
    for section, statement in def_sections(routed):
        if section == "UNITS":
            dbu = float(statement.split()[3])
        elif section == "COMPONENTS":
            words = statement.split()
            masters[words[1]] = words[2]
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if match and "+ USE SIGNAL" in statement:
                pin_nets.setdefault(match.group(2), []).append(match.group(1))
        elif section == "NETS":
            name = statement.split()[1]
            if name not in pin_nets:
                continue
            gate = diff = 0.0
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ", 1)[0])
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                master = masters.get(instance)
                if master not in cells or pin not in cells[master]:
                    raise SystemExit(f"antenna_lef: no LEF view of {instance} ({master}) pin {pin}")
                gate += cells[master][pin]["gate"]
                diff += cells[master][pin]["diff"]
            areas = wire_areas(statement, widths, dbu)
            for pin in pin_nets[name]:
                figures[pin] = (gate, diff, areas)

    # a pin with no wire inside the block still has its own shape
    port_areas = defaultdict(lambda: defaultdict(float))
    pin = layer = None
    for line in lef_statements(abstract):
        words = line.replace(";", " ").split()
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            port_areas[pin][layer] += abs(x2 - x1) * abs(y2 - y1)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

    lines = []
    pin = None
    written = 0
    with open(abstract) as handle:
        for line in handle:
            lines.append(line)
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["USE", "SIGNAL"]:
                if pin not in figures:
                    raise SystemExit(f"antenna_lef: pin {pin} has no routed net in {routed}")
                gate, diff, areas = figures[pin]
                if not areas:
                    areas = port_areas[pin]
                for layer in sorted(areas):
                    if areas[layer] > 0:
                        lines.append(f"    ANTENNAPARTIALMETALAREA {areas[layer]:.4f} LAYER {layer} ;\n")
                if diff > 0:
                    lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
                if gate > 0:
                    lines.append("    ANTENNAMODEL OXIDE1 ;\n")
                    lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
                if not (gate > 0 or diff > 0 or any(value > 0 for value in areas.values())):
                    raise SystemExit(f"antenna_lef: pin {pin} would get no antenna figure")
                written += 1
                pin = None

    signal_pins = sum(len(pins) for pins in pin_nets.values())
    if written != signal_pins:
        raise SystemExit(f"antenna_lef: {written} pins written, {signal_pins} signal pins in {routed}")
    with open(output, "w") as handle:
        handle.writelines(lines)
    print(f"antenna_lef: {written} signal pins given antenna data in {output}")


if __name__ == "__main__":
    main()
