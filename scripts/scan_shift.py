#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PERIOD_NS = 40
EXTRA_BITS = 256


def chain_lengths(path, first_port=0):
    lengths = {}
    with open(path) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}: unreadable line: {line.rstrip()}")
            chain = first_port + int(fields[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    if sorted(lengths) != list(range(first_port, first_port + 4)):
        raise SystemExit(f"{path}: expected chains 0 to 3, found {sorted(lengths)}")
    return lengths


def netlist_ports(path, top):
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+" + top + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        raise SystemExit(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def timed_cell_models(work):
    # Flops get a clock-to-output delay, because with the PDK's zero delays a flop behind a
    # deeper clock branch samples its neighbour's new value and the chain skips bits.
    source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    with open(os.path.join(source, "sg13g2_stdcell.v")) as models:
        text = models.read()
    text, count = re.subn(r"(\((?:posedge|negedge) CLK => \(Q(?:_N)? :[^)]*\)\)\s*=\s*)\(0\.0,\s*0\.0\)", r"\1(0.1,0.1)", text)
    if count == 0:
        raise SystemExit("no clock-to-output arcs found in the cell models")
    cells = os.path.join(work, "sg13g2_stdcell_timed.v")
    with open(cells, "w") as out:
        out.write(text)
    return [cells, os.path.join(source, "sg13g2_udp.v")]


def write_testbench(path, top, ports, lengths, seed):
    longest = max(lengths.values())
    cycles = longest + EXTRA_BITS
    rng = random.Random(seed)
    chains = sorted(lengths)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{chains[-1]}];")
    lines.append("  integer cycle, chain, compared, mismatches, unknown;")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append(f"  initial clk = 0;")
    lines.append(f"  always #{PERIOD_NS // 2} clk = ~clk;")
    # in shift mode both clocks run at the scan period, in phase
    if "hclk" in ports:
        lines.append("  always @(clk) hclk = clk;")
    lines.append("  initial begin")
    for name, (direction, _) in ports.items():
        if direction == "input" and name not in ("clk", "hclk"):
            lines.append(f"    {name} = 0;")
    lines.append("    test_mode = 1;")
    lines.append("    scan_en = 1;")
    lines.append("    rst_n = 1;")
    if "hresetn" in ports:
        lines.append("    hresetn = 1;")
    for chain in chains:
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
    lines.append("    compared = 0; mismatches = 0; unknown = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    for chain, length in sorted(lengths.items()):
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        compared = compared + 1;")
        lines.append(f"        if (scan_out[{chain}] !== pattern[{chain}][cycle - {length}]) begin")
        lines.append(f"          if (scan_out[{chain}] === 1'bx || scan_out[{chain}] === 1'bz) unknown = unknown + 1;")
        lines.append(f"          if (mismatches < 10) $display(\"chain {chain} cycle %0d: scan_out %b, expected %b\", cycle, scan_out[{chain}], pattern[{chain}][cycle - {length}]);")
        lines.append("          mismatches = mismatches + 1;")
        lines.append("        end")
        lines.append("      end")
    for chain in chains:
        lines.append(f"      scan_in[{chain}] = pattern[{chain}][cycle];")
    lines.append("    end")
    lines.append("    $display(\"scan shift: %0d bits compared, %0d mismatches, %0d unknown\", compared, mismatches, unknown);")
    lines.append("    if (mismatches == 0 && compared > 0) $display(\"SCAN SHIFT PASS\"); else $display(\"SCAN SHIFT FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", default="bse_lane")
    parser.add_argument("--block-netlist", help="netlist of the lane, whose chains continue the top's")
    parser.add_argument("--block-chains", help="chain file of the lane")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise SystemExit(f"{tool} is not installed")
    blocks = [args.block_netlist, args.block_chains]
    if any(blocks) and not all(blocks):
        raise SystemExit("--block-netlist and --block-chains go together")
    for path in [args.netlist, args.chains] + [path for path in blocks if path]:
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    lengths = chain_lengths(args.chains)
    # lane k's chain b is on the top's scan_in[4 + 4k + b]
    if args.block_chains:
        for lane in range(4):
            lengths.update(chain_lengths(args.block_chains, 4 + 4 * lane))
    ports = netlist_ports(args.netlist, args.top)
    for needed in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            raise SystemExit(f"{args.netlist}: no port {needed}")
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    write_testbench(testbench, args.top, ports, lengths, args.seed)

    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    srams = [os.path.join(sram_dir, f"{name}.v") for name in
             ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]
    srams = [path for path in srams if os.path.isfile(path)]
    binary = os.path.join(args.work, "scan_tb.vvp")
    netlists = [args.netlist] + ([args.block_netlist] if args.block_netlist else [])
    compile_command = ["iverilog", "-g2012", "-gspecify", "-o", binary, "-s", "scan_shift_tb",
                       testbench] + netlists + timed_cell_models(args.work) + srams
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("the scan testbench did not compile")

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    print(result.stdout, end="")
    for chain, length in sorted(lengths.items()):
        print(f"chain {chain}: {length} flops")
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        print(result.stderr, end="")
        print("0 passed, 1 failed")
        sys.exit(1)
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
