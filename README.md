# Sembabule-BSE

Sembabule-BSE is the bit-edge and sign-hypothesis search engine of an assisted GNSS
receiver, in IHP SG13G2 at 102.3 MHz. Every millisecond it takes 1-ms correlator sums
for 128 code-phase and Doppler cells, collects them into 120-ms windows, and for each
cell and up to 32 fine-frequency bins finds the data-bit edge and the signs of five
navigation bits with the highest power. It sends one 64-bit survivor record for each
cell and keeps the eight strongest cells of each window in AHB-Lite registers. The top
level, `bse_top`, holds four instances of one hardened lane partition, `bse_lane`,
each with two 1024x64 and two 256x32 SRAMs.

<img src="runs/bse_lane_routed.png" width="300" alt="bse_lane routed: SRAM column on the west, logic to the east">

The routed lane (Lane route grid run). The placed top is in `runs/top_place.png`; the
top is not routed yet.

**Not signed off.** The routed lane has been through a whole `signoff run`: DRC (main
and extra rules), LVS, routing, antennas, grid, power, IR drop (1.42% against the
lane's 1.5%), gate-level simulation, equivalence, crossings and mutants pass, and one
setup path (-0.042 ns), four capacitance and two fanout misses remain. The top has not
been routed. The
open items are in `signoff/pending` and under Status below.

## Targets

| Target | Specification's limit | Measured | Run, commit |
|---|---|---|---|
| core clock | 102.3 MHz (9.775 ns), slow corner, 5% OCV | lane placed WNS +1.37 ns, +0.72 ns after its tree; top placed WNS +0.742 ns (placement parasitics, estimates) | Lane placement capture run, Lane clock tree run; Top clock tree run, `1da4b5e` |
| cycles per cell-bin | at most 190 | 162 at `BIN_COUNT` 3 (sustained workload) | bench `+test=workload`, `ae17b12` |
| survivors after the last millisecond | within 2 ms (204,600 cycles) | 164,020 cycles at `BIN_COUNT` 32 | bench `+test=withheld`, `ae17b12` |
| west port to SRAM write, every lane | at most 8 cycles | 5 + k in lane k (8 in lane 3) | `make latency`, `93d558f` |
| survivor to east port, every lane | at most 8 cycles plus waiting | 5 - k plus waiting | `make latency`, `93d558f` |
| lane size | about 15,000 cells (bar 30,000) | 13,932 cells without ABC buffers at `PATTERNS_PER_CYCLE` 2; 25,831 at 4 | Lane synthesis count run |
| top's own size | about 12,000 cells (bar 24,000) | 8,638 cells without buffers (RTL synthesis, before the bus register) | top RTL synthesis |
| lane and top utilization | 52% at floorplan | lane 51.8%; top regions 51.5%, 51.5%, 51.2% | Lane synthesis count run; Top placement regions run |
| static IR drop | 1.5% in the lane, 1.5% in the top | lane 1.42% (sign-off, routed lane); top not measured | Lane route grid run |
| mutants caught | 26 of 30 | top 25 (open), lane 27 | `signoff run --only mutants`, `260247a` |
| coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | `signoff run --only coverage`, `260247a` |
| routing | no overflow, no DRC | lane: no overflow, no router violation, no antenna violation, ECO setup +0.008 ns, hold +0.051 ns; top: overflow at global route | Lane route grid run, `fb2f7bd`; Top route channels run |

`PATTERNS_PER_CYCLE` is 2, because its lane count lies nearest the estimate of 15,000
cells.

## Status

Closed: the specification, the review table, the full-size RTL, the reference model and
the sign-off testbench (nine runs, all passing on the RTL at both levels), the latency
and four-state reset benches, constraints for both levels and modes, the flow of
both levels through placement on their designed floorplans, and the clock trees and
stitched scan chains of both levels (the lane's chains shift through the netlist after
its tree).

Open: the lane's last setup, capacitance and fanout misses, and routing, GDS and sign-off of the top, whose global route
overflows where the published eight-strongest list must cross the lanes to reach the
north band; flat timing across the levels, the routed
bus-plan check and the TopMetal2 spacing check on the final top, which are written but
have nothing routed to read; the top's mutant bar (25 of 30, the five survivors change
no port in a legal sequence). Each is listed in `signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the latency and reset benches, the lane through global placement with its floorplan check, and the early constraint check of both levels |
| `make lane-place`, `make top-place` | each level from synthesis to placement, stage by stage |
| `make bench`, `make latency`, `make xcheck` | the benches alone |
| `make model` | the model's self-test, and the bench cases again from the model |

Each stage saves a database under `build/`, and a stage runs again only when the
content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`. `.ci/run`
installs the few Debian packages that the scripts call and fails when a tool is
missing.

## Documents

The Sembabule-BSE specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the lane port
budgets, the bus plan, the integration notes and the run records in `runs/`.
