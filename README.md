# Sembabule-BSE

Sembabule-BSE is the bit-edge and sign-hypothesis search engine of an assisted GNSS
receiver, in IHP SG13G2 at 102.3 MHz. Every millisecond it takes 1-ms correlator sums
for 128 code-phase and Doppler cells, collects them into 120-ms windows, and for each
cell and up to 32 fine-frequency bins finds the data-bit edge and the signs of five
navigation bits with the highest power. It sends one 64-bit survivor record for each
cell and keeps the eight strongest cells of each window in AHB-Lite registers. The top
level, `bse_top`, holds four instances of one hardened lane partition, `bse_lane`,
each with two 1024x64 and two 256x32 SRAMs.

<img src="runs/top_routed.png" width="600" alt="bse_top routed: four lanes in a row, the sum column on the west, the result column on the east, the register region at the east end of the north band">

The routed top (Top sign-off run): the four lanes as abstracts, the west column for the
sum input and normalizer, the narrow east column for the result register, and the
north band with the register file, the crossings and the eight-strongest list at its
east end. The routed lane is in `runs/bse_lane_routed.png`.

**Not signed off.** The lane passes a whole `signoff run` (SIGNOFF PASS, Lane sign-off
run). The routed top passes every check of its own whole run but one (Top sign-off
run): the top's mutant bar, 25 of 30 caught against 26, where the five survivors change
no port in any legal sequence. Flat timing across both levels passes in both modes at
the slow and fast corners, and so do the routed bus-plan check, the TopMetal2 spacing
check, scan shift through all 20 chains and the four-state reset check on the final
netlists. `make signoff` ran once as one command from a clean clone, in 94 minutes,
with the same results (Top sign-off run). The open item is in `signoff/pending`.

## Known gaps

- The top's antenna check cannot see the lanes' inputs, because the lane abstract has no
  antenna areas. A diode stands beside every lane input that a top net drives. The
  kit's antenna deck, made stricter for this case, did not finish on the top's GDS
  within 90 minutes.
- The project's clock report reads insertion delays below the arrivals in sign-off's
  path reports at the slow corner (3.98 ns against 4.42 ns at the same west-column
  leaf). The cause is not established. The SDCs set no clock slew limit, so the report
  judges nothing.
- The top ECO's own extraction read one scan hop 0.27 ns more optimistic than
  sign-off's SPEF does. The ECO therefore guards scan hops into gated branches by their
  structure and a margin, not by its own slack alone.
- Five mutants of the top survive (25 of 30 against 26). Each is argued to change no
  port in a legal sequence, which is not proved.
- The RTL repeats its local reset block (a reset register and its test bypass mux) in
  each unit, and `duplicates` lists these and the port lists of the top and the lane.
  The two levels' view scripts and the floorplan and bus-plan checks also share a few
  short blocks (view writing, pass and fail reporting, the lane lookup).

## Targets

| Target | Specification's limit | Measured | Run |
|---|---|---|---|
| core clock, lane | 102.3 MHz (9.775 ns) at the slow corner with 5% OCV, hold also at the fast corner | setup +0.490 ns, hold +0.051 ns (sign-off, extracted) | Lane sign-off run |
| core and AHB-Lite clocks, top | 102.3 and 50 MHz, as above | setup +0.034 ns (func, slow), hold +0.098 ns (fast); both modes, all corners pass | Top sign-off run |
| flat timing across both levels | no negative slack, both modes | func: setup +0.034 ns (slow), hold +0.051 ns (fast); shift: setup +1.727 ns, hold +0.051 ns | Top sign-off run (`make flat-timing`) |
| cycles per cell-bin | at most 190 | 162 at `BIN_COUNT` 3 (sustained workload) | bench `+test=workload`, both sign-off runs |
| survivors after the last millisecond | within 2 ms (204,600 cycles) | 164,020 cycles at `BIN_COUNT` 32 | bench `+test=withheld` |
| west port to SRAM write, every lane | at most 8 cycles | 5 + k in lane k (8 in lane 3) | `make latency` |
| survivor to east port, every lane | at most 8 cycles plus waiting | 5 - k plus waiting | `make latency` |
| lane size | about 15,000 cells (bar 30,000) | 13,954 cells, buffers and ties aside, at `PATTERNS_PER_CYCLE` 2 (25,831 at 4) | Lane sign-off run; Lane synthesis count run |
| top's own size | about 12,000 cells (bar 24,000) | 12,426 cells, buffers and ties aside | Top sign-off run |
| whole design | about 72,000 cells and 16 SRAMs | 68,242 cells over both levels, 16 SRAMs | Top sign-off run |
| utilization | 52% at the floorplan | lane 51.8% at the floorplan, 57.6% routed; top regions 51.5% | Lane synthesis count run; Top route of the list run |
| static IR drop | 1.5% in the lane, 1.5% in the top | lane 1.417%; top 0.101% | Lane sign-off run; Top sign-off run |
| power | not limited | lane 26.44 mW, whole design 113.4 mW on the sustained workload (typical) | Lane sign-off run; Top sign-off run |
| DRC and LVS | clean | clean at both levels | Lane sign-off run; Top sign-off run |
| mutants caught | 26 of 30 | lane 27, top 25 (open) | both sign-off runs |
| coverage | 90% of lines and branches | lane 98.9% and 98.7%; top 99.3% and 99.2% | both sign-off runs |
| bus plan | matches the routed top | 4,001 items, 0 failed; longest channel wire 21.36 um | `make top-bus-plan-routed` |
| TopMetal2 spacing (TM2.bR) | 5 um where a line is wider than 5 um and runs over 50 um beside another | 70 shapes, 2,380 wide pairs, none closer | `make tm2-spacing` |
| scan | four chains a lane and four at the top, shift through every chain | 20 chains, 5,983 bits compared, 0 mismatches | `make top-scan-shift` |

`PATTERNS_PER_CYCLE` is 2, because its lane count lies nearest the estimate of 15,000
cells.

## RTL freeze

The RTL is frozen at commit `daae875`. Later changes need a reason from a report, a
review or a failing test. The outlines are `bse_lane` 1240.00 x 1488.00 um (52%
utilization, aspect 1.2) and `bse_top` 5223.36 x 1727.46 um (the lane row with 20.16 um
channels, and the columns and the band at 52% fill).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels through `signoff`, the latency and reset benches, the lane through global placement with its floorplan check, and the early check of both levels |
| `make signoff` | every level from its sources to GDS, `signoff run` on the lane and the top, flat timing across both levels, the TopMetal2 spacing check, the routed bus-plan check and the benches; each step runs and make fails at the end if any did |
| `make lane-views`, `make top-final` | one level to its final database and GDS (the lane also to its views for the top) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty and SPEF for each corner (one session a corner), netlists and SDC |
| `make lane-clock-report`, `make top-clock-report` | skew, insertion delay and clock-pin slew at every corner and mode |
| `make lane-scan-shift`, `make top-scan-shift` | shift through every chain of the final netlists |
| `make flat-timing`, `make tm2-spacing`, `make top-bus-plan-routed`, `make top-check-floorplan` | the cross-level checks on the final top, and the top's row, channels (at most 25 um), region fill and port sides |
| `make bench`, `make latency`, `make xcheck`, `make xcheck-netlist` | the benches alone; the last runs the four-state reset check on the final netlists |
| `make model` | the model's self-test, and the bench cases again from the model |

Each stage saves a database under `build/`, and a stage runs again only when the
content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`.
`.ci/run` installs the few Debian packages that the scripts call and fails when a tool
is missing.

## Documents

The Sembabule-BSE specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the lane port
budgets, the bus plan, the integration notes and the run records in `runs/`.
