#!/usr/bin/env python3
"""Finds the register inputs whose logic differs between two synthesized netlists of the top and
writes the cells that the new netlist needs there, for a functional ECO on the routed database.

Both netlists are flattened. Every register, latch, clock gate and macro output and every input
port is a cut point that keeps its name, and each cut point takes the same random patterns in both
netlists. An input of a sequential cell or macro, or an output port, has changed when its
patterns differ. A changed input is driven from an existing net wherever the old netlist has a net
with the same patterns, and otherwise by a copy of the new netlist's gate or new register, whose own
inputs are resolved the same way. A constant gets a copy of its tie cell. Synthesis restructures logic that the patch left alone, and this keeps
such logic out of the ECO.
"""

import argparse
import hashlib
import json
import re
import sys

PATTERN_BITS = 2048
MASK = (1 << PATTERN_BITS) - 1


# liberty

def group_end(text, start):
    """index just past the brace that closes the group opened before start"""
    depth = 1
    index = start
    while depth:
        brace = re.compile(r'[{}]').search(text, index)
        depth += 1 if brace.group(0) == '{' else -1
        index = brace.end()
    return index


def read_liberty(paths):
    """cell -> {"pins": {pin: direction}, "functions": {pin: text}, "sequential": bool}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            body = text[start:group_end(text, start)]
            cell = {"pins": {}, "functions": {}, "sequential": False}
            if re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) or \
                    re.search(r'\bclock_gating_integrated_cell\b', body):
                cell["sequential"] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():group_end(body, pin.end())]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)', body):
                cell["pins"].setdefault(bus.group(1), "bus")
            cells[name] = cell
    return cells


def compile_function(text, inputs):
    """a Liberty function as a Python expression over pattern words"""
    if text.strip() in ("0", "1"):
        return None
    expression = text.replace("*", "&").replace("+", "|").replace("!", "~")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r'\b%s\b' % re.escape(name), 'v["%s"]' % name, expression)
    # juxtaposition is an AND in Liberty. Python's ~ works on unbounded integers, so results are
    # masked to the pattern width once, after the whole expression.
    expression = re.sub(r'\)\s+(?=[v(~])', ') & ', expression)
    expression = re.sub(r'\]\s+(?=[v(~])', '] & ', expression)
    return compile(expression, text, "eval")


# netlist

TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*|\d+\'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token.strip()


def read_netlist(path):
    """module -> {"ports": [...], "widths": {wire: (msb, lsb)}, "assigns": [...], "cells": [...]}"""
    modules = {}
    stream = list(tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        """a list of bit references: (wire, index) or ("const", 0/1)"""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", token)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            value = int(digits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"),
                        {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [("const", (value >> bit) & 1) for bit in reversed(range(width))]
        wire = name(token)
        if position < len(stream) and peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [(wire, index) for index in range(high, low + step, step)]
        return [(wire, None)]

    while position < len(stream):
        token = take()
        if token != "module":
            continue
        module_name = name(take())
        module = {"ports": [], "directions": {}, "widths": {}, "assigns": [], "cells": []}
        modules[module_name] = module
        if peek() == "(":
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token != ",":
                    module["ports"].append(name(token))
        take()
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    wire = name(take())
                    module["widths"][wire] = width
                    if token in ("input", "output", "inout"):
                        module["directions"][wire] = token
                    separator = take()
                    if separator == ";":
                        break
                continue
            if token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                module["assigns"].append((left, right))
                continue
            cell_type = name(token)
            instance = name(take())
            take()
            connections = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token == ".":
                    pin = name(take())
                    take()
                    if peek() == ")":
                        take()
                        connections[pin] = []
                        continue
                    connections[pin] = expression()
                    take()
            take()
            module["cells"].append((cell_type, instance, connections))
    return modules


class Flat:
    """one netlist flattened to bits, with cells named by their path"""

    def __init__(self, modules, top, liberty):
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self.liberty = liberty
        self._flatten(modules, top, "", {})
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bit in cell["pins"].items():
                net = self.find(bit)
                if self.direction(cell["type"], pin) == "output":
                    if net in self.drivers:
                        raise SystemExit(f"net of {name}/{pin} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, bit) in self.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers[net] = ("PORT", port)
            else:
                self.loads.setdefault(net, []).append(("PORT", port))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # a constant stays the representative of its set
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def direction(self, cell_type, pin):
        cell = self.liberty.get(cell_type)
        if cell is None:
            raise SystemExit(f"no Liberty view for {cell_type}")
        base = re.sub(r'\[\d+\]$', '', pin)
        direction = cell["pins"].get(pin, cell["pins"].get(base))
        if direction is None:
            raise SystemExit(f"{cell_type} has no pin {pin}")
        return direction

    def _bits(self, prefix, module, reference):
        wire, index = reference
        if wire == "const":
            return ("const", index)
        width = module["widths"].get(wire)
        if index is None and width is not None:
            raise SystemExit(f"whole bus {wire} where a bit is expected in {prefix}")
        return (prefix + wire, index)

    def _wire_bits(self, module, wire):
        width = module["widths"].get(wire)
        if width is None:
            return [(wire, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [(wire, index) for index in range(high, low + step, step)]

    def _expand(self, module, references):
        bits = []
        for reference in references:
            if reference[0] != "const" and reference[1] is None and module["widths"].get(reference[0]):
                bits.extend(self._wire_bits(module, reference[0]))
            else:
                bits.append(reference)
        return bits

    def _flatten(self, modules, module_name, prefix, bindings):
        module = modules[module_name]
        local = lambda reference: self._bits(prefix, module, reference)
        for port in module["ports"]:
            for reference in self._wire_bits(module, port):
                bit = local(reference)
                if prefix == "":
                    self.ports[reference[0] if reference[1] is None else f"{reference[0]}[{reference[1]}]"] = \
                        (module["directions"][port], bit)
                elif (port, reference[1]) in bindings:
                    self.union(bindings[(port, reference[1])], bit)
        for left, right in module["assigns"]:
            left = self._expand(module, left)
            right = self._expand(module, right)
            if len(left) != len(right):
                raise SystemExit(f"assign of unequal widths in {module_name}")
            for first, second in zip(left, right):
                self.union(local(first), local(second))
        for cell_type, instance, connections in module["cells"]:
            path = prefix + instance
            connections = {pin: self._expand(module, references) for pin, references in connections.items()}
            if cell_type in modules:
                child = modules[cell_type]
                child_bindings = {}
                for pin, references in connections.items():
                    child_bits = self._wire_bits(child, pin)
                    if len(references) != len(child_bits):
                        raise SystemExit(f"{path}: port {pin} has {len(references)} bits for {len(child_bits)}")
                    for child_reference, reference in zip(child_bits, references):
                        child_bindings[(pin, child_reference[1])] = local(reference)
                self._flatten(modules, cell_type, path + "/", child_bindings)
            else:
                pins = {}
                for pin, references in connections.items():
                    if len(references) == 1:
                        pins[pin] = local(references[0])
                    else:
                        for offset, reference in enumerate(references):
                            pins[f"{pin}[{len(references) - 1 - offset}]"] = local(reference)
                self.cells[path] = {"type": cell_type, "pins": pins}


# patterns

def pattern(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


class Patterns:
    def __init__(self, flat, liberty):
        self.flat = flat
        self.liberty = liberty
        self.values = {}
        self.compiled = {}

    def is_cut(self, cell_type):
        cell = self.liberty[cell_type]
        return cell["sequential"] or not cell["functions"]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current[0] == "const":
                self.values[current] = MASK if current[1] else 0
                stack.pop()
                continue
            driver = self.flat.drivers.get(current)
            if driver is None:
                # an undriven net takes patterns of its own name
                self.values[current] = pattern(f"undriven/{current}")
                stack.pop()
                continue
            name, pin = driver
            if name == "PORT":
                self.values[current] = pattern(f"PORT/{pin}")
                stack.pop()
                continue
            cell = self.flat.cells[name]
            if self.is_cut(cell["type"]) or pin not in self.liberty[cell["type"]]["functions"]:
                self.values[current] = pattern(f"{name}/{pin}")
                stack.pop()
                continue
            function = self.liberty[cell["type"]]["functions"][pin]
            inputs = [p for p in cell["pins"] if self.flat.direction(cell["type"], p) == "input"]
            missing = [self.flat.find(cell["pins"][p]) for p in inputs
                       if self.flat.find(cell["pins"][p]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell["type"], pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function, inputs)
            code = self.compiled[key]
            if code is None:
                self.values[current] = MASK if function.strip() == "1" else 0
            else:
                values = {p: self.values[self.flat.find(cell["pins"][p])] for p in inputs}
                self.values[current] = eval(code, {"MASK": MASK, "v": values}) & MASK
            stack.pop()
        return self.values[net]


def endpoints(flat, patterns):
    """(cell, pin) -> net for every input of a cut cell, and ("PORT", name) for outputs"""
    result = {}
    for name, cell in flat.cells.items():
        if not patterns.is_cut(cell["type"]):
            continue
        for pin, bit in cell["pins"].items():
            if flat.direction(cell["type"], pin) != "output":
                result[(name, pin)] = flat.find(bit)
    for port, (direction, bit) in flat.ports.items():
        if direction == "output":
            result[("PORT", port)] = flat.find(bit)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of copied gates")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    old = Flat(read_netlist(arguments.old), arguments.top, liberty)
    new = Flat(read_netlist(arguments.new), arguments.top, liberty)
    old_patterns = Patterns(old, liberty)
    new_patterns = Patterns(new, liberty)
    old_ends = endpoints(old, old_patterns)
    new_ends = endpoints(new, new_patterns)

    added_cuts = sorted(name for name, cell in new.cells.items()
                        if old_patterns.is_cut(cell["type"]) and name not in old.cells)
    removed_cuts = sorted(name for name, cell in old.cells.items()
                          if old_patterns.is_cut(cell["type"]) and name not in new.cells)
    if removed_cuts:
        raise SystemExit(f"registers removed {removed_cuts[:5]}: not handled")
    changed = []
    for key in sorted(new_ends):
        if key[0] in added_cuts:
            continue
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} is new")
        if new_patterns.net(new_ends[key]) != old_patterns.net(old_ends[key]):
            changed.append(key)

    changed_set = set(changed)

    # every net of the old netlist by its patterns, for reuse
    old_by_pattern = {}
    for net in set(old.drivers) | set(old.loads):
        old_by_pattern.setdefault(old_patterns.net(net), []).append(net)

    def candidates(net, near):
        """odb pins whose nets carry the old net's signal: loads nearest in the hierarchy first"""
        common = lambda name: len(os_common(name, near))
        loads = [load for load in old.loads.get(net, []) if load[0] != "PORT"]
        loads.sort(key=lambda load: (load not in changed_set, -common(load[0]), load))
        result = [list(load) for load in loads[:20]]
        driver = old.drivers.get(net)
        if driver:
            result.append(list(driver))
        return result

    def os_common(first, second):
        first_parts = first.split("/")[:-1]
        second_parts = second.split("/")[:-1]
        count = 0
        for a, b in zip(first_parts, second_parts):
            if a != b:
                break
            count += 1
        return first_parts[:count]

    new_cells = {}
    new_nets = {}
    resolved = {}
    reused = set()

    def resolve(net, near):
        """a reference to the net that drives the new netlist's net"""
        if net in resolved:
            return resolved[net]
        if net[0] == "const":
            resolved[net] = {"const": net[1]}
            return resolved[net]
        value = new_patterns.net(net)
        driver = new.drivers.get(net)
        constant = value in (0, MASK)
        if value in old_by_pattern and not constant:
            # prefer a net driven in the old netlist, and the one whose loads are nearest
            choices = sorted(old_by_pattern[value], key=lambda n: (old.drivers.get(n) is None, str(n)))
            reference = {"existing": candidates(choices[0], near)}
            reused.add(choices[0])
            resolved[net] = reference
            return reference
        # a constant gets a tie cell of its own beside its load, as synthesis gave it
        if driver is None or driver[0] == "PORT":
            raise SystemExit(f"new net {net} has no gate to copy")
        name, pin = driver
        cell = new.cells[name]
        if new_patterns.is_cut(cell["type"]) and name not in added_cuts:
            raise SystemExit(f"new net {net} comes from old register {name}")
        # A new register keeps its name, which equivalence matches. A gate takes the prefix
        # under the unit's first level, with any deeper levels joined into its own name,
        # since the database's hierarchy holds no new module instance and a timer reads a
        # deeper path as one.
        if new_patterns.is_cut(cell["type"]) and name not in old.cells:
            copy = name
        else:
            unit, _, rest = name.partition("/")
            rest = rest.replace("/", "_")
            joiner = "" if rest.startswith("_") else "_"
            copy = f"{unit}/{arguments.prefix}{joiner}{rest}" if rest else f"{arguments.prefix}{joiner}{unit}"
        net_name = f"{copy}_{pin}"
        reference = {"new": net_name}
        resolved[net] = reference
        new_nets[net_name] = True
        pins = {pin: reference}
        for other_pin, bit in cell["pins"].items():
            if other_pin != pin and new.direction(cell["type"], other_pin) == "output":
                other_net = new.find(bit)
                if other_net in new.loads:
                    raise SystemExit(f"{name}/{other_pin} has loads: a second output is not handled")
        for input_pin, bit in cell["pins"].items():
            if new.direction(cell["type"], input_pin) == "input":
                pins[input_pin] = resolve(new.find(bit), copy)
        new_cells[copy] = {"master": cell["type"], "pins": pins, "from": name}
        return reference

    rewired = []
    for key in changed:
        name, pin = key
        if name == "PORT":
            raise SystemExit(f"output port {pin} changed: not handled")
        rewired.append({"inst": name, "pin": pin, "net": resolve(new_ends[key], name)})

    # old gates that lose their last load once the changed inputs are rewired
    dropped = {(name, pin) for name, pin in changed}
    dead = set()
    while True:
        more = set()
        for net, loads in old.loads.items():
            driver = old.drivers.get(net)
            if not driver or driver[0] == "PORT" or driver[0] in dead:
                continue
            cell = old.cells[driver[0]]
            if old_patterns.is_cut(cell["type"]):
                continue
            outputs = [old.find(bit) for p, bit in cell["pins"].items()
                       if old.direction(cell["type"], p) == "output"]
            if all(o not in reused and all(load in dropped or load[0] in dead for load in old.loads.get(o, []))
                   for o in outputs):
                more.add(driver[0])
        if not more:
            break
        dead |= more
        for name in more:
            cell = old.cells[name]
            for p in cell["pins"]:
                if old.direction(cell["type"], p) != "output":
                    dropped.add((name, p))

    unreached = [name for name in added_cuts if name not in new_cells]
    if unreached:
        raise SystemExit(f"new registers {unreached[:5]} drive no changed input")

    report = {
        "changed_pins": rewired,
        "new_cells": [dict(name=name, **cell) for name, cell in sorted(new_cells.items())],
        "new_nets": sorted(new_nets),
        "dead_old_cells": sorted(dead),
        "counts": {
            "old_cells": len(old.cells),
            "new_cells": len(new.cells),
            "endpoints": len(new_ends),
            "changed_pins": len(rewired),
            "copied_cells": len(new_cells),
            "new_registers": len(added_cuts),
            "dead_old_cells": len(dead),
        },
    }
    json.dump(report, open(arguments.out, "w"), indent=1)
    for row in rewired:
        print(f"cone: {row['inst']}/{row['pin']} from {json.dumps(row['net'])[:160]}")
    for name, cell in sorted(new_cells.items()):
        print(f"cone: new cell {name} ({cell['master']}, copied from {cell['from']})")
    for name in sorted(dead):
        print(f"cone: old cell {name} ({old.cells[name]['type']}) loses its last load")
    print("cone: " + ", ".join(f"{key} {value}" for key, value in report["counts"].items()))


if __name__ == "__main__":
    main()
