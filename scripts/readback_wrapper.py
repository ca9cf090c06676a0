#!/usr/bin/env python3
"""usage: readback_wrapper.py NETLIST MODULE OUTPUT

Writes a module MODULE_readback with the ports of MODULE in NETLIST and one instance
u_block of MODULE, each port tied to the wrapper port of the same name.
"""

import re
import sys


def module_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL no module {module} in {netlist}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for line in match.group(2).split(";"):
        found = re.match(r"\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(.+)$", line, re.S)
        if not found:
            continue
        for name in found.group(3).split(","):
            declared[name.strip()] = (found.group(1), (found.group(2) or "").replace(" ", ""))
    missing = [name for name in order if name not in declared]
    if missing:
        raise SystemExit(f"FAIL ports of {module} without a declaration: {' '.join(missing)}")
    return [(name, *declared[name]) for name in order]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    netlist, module, output = sys.argv[1:]
    ports = module_ports(netlist, module)
    lines = [f"module {module}_readback ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {module} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    bits = 0
    for _, _, width in ports:
        if width:
            high, low = map(int, width.strip("[]").split(":"))
            bits += abs(high - low) + 1
        else:
            bits += 1
    print(f"wrapper {module}_readback: {len(ports)} ports, {bits} bits")


if __name__ == "__main__":
    main()
