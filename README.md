# Sembabule-BSE

Sembabule-BSE is the bit-edge and sign-hypothesis search engine of an assisted GNSS
receiver, in IHP SG13G2 at 102.3 MHz. Each millisecond it takes correlator sums for 128
code-phase and Doppler cells, and over every 120-ms window it finds, for each cell and up
to 32 fine-frequency bins, the bit edge and five-bit sign pattern of highest power. It
sends one 64-bit survivor record a cell and keeps the window's eight strongest cells in
AHB-Lite registers. The top, `bse_top`, holds four instances of one hardened lane,
`bse_lane`, each with two 1024x64 and two 256x32 SRAMs.

<img src="runs/top_routed.png" width="600" alt="bse_top routed: four lanes in a row, the sum column on the west, the result column on the east, the register band on the north">

The picture is the routed top of Release 2.1 (its database is byte-equal to the working
build of `e3330fb` in the Clock power run), with the lanes drawn as abstracts. The routed lane is in `runs/bse_lane_routed.png`.

## Status

**Release 2.1 (commit `e8caf30`) is signed off.** A `make signoff` from a clean clone of
`e8caf30` passed all 20 steps, and `signoff run` and `signoff run --release` gave SIGNOFF
PASS on the lane (30 checks) and the top (31 checks) in that build (Release 2.1 run). No
item is pending (there is no `signoff/pending`). The whole design draws 6.475 mW idle at the
slow corner, against the goal of 8.11 mW and Release 2.0's 16.225 mW, and 63.72 mW busy
(79.91 mW). The RTL is frozen at commit `2766098`. Each release, with its commit and
figures, is in the [Release notes](doc/release_notes.rst); Release 2.0 (`9b0c37b`) is the
one before.

**Release 2.2 is not signed off.** It makes the routed top follow the bus plan. Its latest
working build, of commit `3d3ca15` (Gate copy sign-off run), rebuilt both levels from an
empty `build/` on a new machine, and `signoff run` gave SIGNOFF PASS on the lane (29 checks,
record written) and on the top (30 checks, record written). The bus plan check still fails
222 of its 14,783 items, `make handoff-readback` fails on one item of the top's shift-mode
Liberty view, and the release run (a clean clone's `make signoff` and `signoff
run --release`) has not been made. The build before it, of the commit after `aba9a6b`, is
the Bus plan run's:

| Item | Gate copy sign-off run (`3d3ca15`) | Working build of the commit after `aba9a6b` (Bus plan run) | Release 2.1 |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS, setup +0.262 ns, hold +0.082 ns; the lane ECO's verdict +0.264 and +0.082 ns | PASS, +0.262 and +0.040 ns | PASS, +0.453 and +0.064 ns |
| top sign-off | SIGNOFF PASS, setup +0.072 ns, hold +0.102 ns | SIGNOFF FAIL: clocks and record; +0.157 and +0.102 ns | PASS, +0.173 and +0.101 ns |
| top `clk` port registers from the mean (sign-off, slow) | 0.237 ns (bar 0.5 ns) | 0.815 ns | 0.467 ns |
| top before the ECO (ECO's extraction, slow) | setup -1.013 ns, hold -0.068 ns, 7 capacitance and 4 fanout misses | -0.940 ns, -0.104 ns, 3 electrical misses | -0.881 ns, -0.290 ns, 100 |
| bus plan check, every segment measured | 14,783 items, 222 failed | 14,849 items, 209 failed | 14,845 items, 917 failed |
| lane views against flat timing | `make lane-view-flat` passes, setup within -0.006 and +0.004 ns at the slow corner | passes, within +0.006 ns | fails, up to +0.048 ns |
| flat timing, func | setup +0.072 ns (slow), hold +0.082 ns (fast) | +0.157 and +0.040 ns | +0.173 and +0.064 ns |
| idle and busy power, slow corner | 6.322 and 63.41 mW | 6.537 and 63.63 mW | 6.475 and 63.72 mW |
| static IR drop fed at the strap ends, slow | VDD 1.088%, VSS 1.094% | not read | 1.193% and 1.200% |

The top's Liberty views now come for shift mode as well (Shift views run). The open items
are listed under Known gaps.

## Targets

| Target | Specification's limit | Gate copy sign-off run (Release 2.2 working build, `3d3ca15`) | Release 2.1 run (commit `e8caf30`; Release 2.0 run in brackets) |
|---|---|---|---|
| core clock, lane | 102.3 MHz (9.775 ns) at the slow corner with 5% OCV, hold also at the fast corner | setup +0.262 ns, hold +0.082 ns (sign-off, extracted); Release 1.4's +0.495 ns setup is missed by 0.233 ns on the input path from `lane_id[0]` to `u_buffer.u_sram1.u_macro/A_DIN[16]` | setup +0.453 ns, hold +0.064 ns (+0.086 and +0.015 ns) (sign-off, extracted); Release 1.4's +0.495 ns setup is missed by 0.042 ns on the input path from `rin_valid` to `u_result_station.rout_data[6]` (Clock power run) |
| core and AHB-Lite clocks, top | 102.3 and 50 MHz, as above | setup +0.072 ns (func, slow), hold +0.102 ns (fast); both modes, all corners pass | setup +0.173 ns (func, slow), hold +0.101 ns (fast); both modes, all corners pass (+0.094 and +0.100 ns) |
| flat timing across both levels | no negative slack, both modes | func: setup +0.072 ns (slow), hold +0.082 ns (fast); shift: setup +0.911 ns, hold +0.082 ns | func: setup +0.173 ns (slow), hold +0.064 ns (fast); shift: setup +0.891 ns, hold +0.064 ns (func +0.086 and +0.032 ns) |
| port registers' spread | sign-off's port-skew bar | top 0.125 ns (`hclk`, bar 0.6 ns) and 0.237 ns (`clk`, bar 0.5 ns), lane 0.182 ns (bar 0.5 ns) from the mean; the clocks check passes at both levels | top 0.229 ns (`hclk`, bar 0.6 ns) and 0.467 ns (`clk`, bar 0.5 ns), lane 0.438 ns (bar 0.5 ns) from the mean; the clocks check passes at both levels (top 0.382 and 0.318, lane 0.468 ns) |
| mean clock arrival, slow corner | not limited | lane 2.148 ns; top `clk` 4.142 ns, `hclk` 1.248 ns (sign-off) | lane 1.982 ns (2.921 ns); top `clk` 4.016 ns (5.604 ns), `hclk` 1.316 ns (1.816 ns) (sign-off) |
| cycles per cell-bin | at most 190 | 162 (sign-off's bench figure) | 162 at `BIN_COUNT` 3 (sustained workload), as before |
| survivors after the last millisecond | within 2 ms (204,600 cycles) | not run in this build; the RTL and bench are those of Release 2.1 | 164,020 cycles at `BIN_COUNT` 32 (bench `+test=withheld`), as before |
| west port to SRAM write, every lane | at most 8 cycles | `make latency` passes | 5 + k in lane k (8 in lane 3, `make latency`), as before |
| survivor to east port, every lane | at most 8 cycles plus waiting | `make latency` passes | 5 - k plus waiting (`make latency`), as before |
| lane size | about 15,000 cells (bar 30,000) | 13,846 cells, buffers and ties aside | 13,846 cells, buffers and ties aside, at `PATTERNS_PER_CYCLE` 2 (13,843; 25,831 at 4 in the Lane synthesis count run) |
| top's own size | about 12,000 cells (bar 24,000) | 12,401 cells, buffers and ties aside | 12,401 cells, buffers and ties aside (12,401) |
| whole design | about 72,000 cells and 16 SRAMs | 67,785 cells over both levels, 16 SRAMs | 67,785 cells over both levels, 16 SRAMs (67,773) |
| utilization | 52% at the floorplan | lane 56.9% routed; the top's regions not read | lane 51.8% at the floorplan, 56.9% routed (58.0%); top regions with logic: west 61.5% and register region 61.7% routed |
| static IR drop, slow corner (1.08 V) | 1.5% in the lane, 1.5% in the top | lane 0.789%; top 0.062% (sign-off) | lane 0.893% (0.870%); top 0.087% (0.082%) (sign-off, supply pins as ideal sources) |
| static IR drop, typical corner (1.2 V) | not a sign-off corner | lane 0.770%, top 0.063% (`make power-typical`) | lane 0.875%, top 0.087% with each lane at its typical power (lane 0.846%, top 0.082%) (`make power-typical`) |
| static IR drop fed at the strap ends | 3% per rail, lane and top added | slow: VDD 1.088%, VSS 1.094%; typical: VDD 1.068%, VSS 1.075%; fed from the west ends alone at the slow corner 1.835% and 1.826%, from the east ends alone 1.752% and 1.743% | slow: VDD 1.193%, VSS 1.200% (1.248% and 1.257%); typical: VDD 1.175%, VSS 1.180% (1.226%, 1.234%); fed from the west ends alone at the slow corner 1.950% and 1.939% (2.185%, 2.157%), from the east ends alone 1.867% and 1.858% (2.105%, 2.093%) |
| idle power, whole design, slow corner | at most half of Release 2.0's 16.225 mW (8.11 mW) | 6.322 mW, 39.0% of Release 2.0's; lane 0.752 mW; typical corner 7.337 mW, lane 0.818 mW (`make power-idle`) | 6.475 mW, 39.9% of Release 2.0's; lane 0.786 mW (3.047 mW); typical corner 7.497 mW (19.804 mW), lane 0.856 mW (3.712 mW) (`make power-idle`) |
| window-average power at `BIN_COUNT` 32 | not limited | not run in this build | 7.79 mW at the slow corner, 9.13 mW at the typical (17.77 and 21.72 mW) |
| power | busy power at the slow corner no higher than Release 2.0's 79.91 mW | sustained workload, slow corner: lane 14.91 mW, whole design 63.41 mW (top's own cells 3.77 mW); typical corner: lane 18.38 mW, whole design 78.13 mW (top's own cells 4.60 mW) | sustained workload, slow corner: lane 14.98 mW (18.87 mW), whole design 63.72 mW (79.91 mW; top's own cells 3.80 mW, 4.42 mW); typical corner: lane 18.46 mW (23.40 mW), whole design 78.49 mW with each lane at its typical power (99.01 mW; top's own cells 4.63 mW, 5.40 mW) |
| DRC and LVS | clean | clean at both levels (sign-off) | clean at both levels |
| antennas | none over the kit's rules | sign-off's check clean at both levels; no marker in 31 rules of the stricter deck on the top's GDS | sign-off's check clean at both levels; the kit's deck made stricter, no marker in 31 rules on the top's GDS with its four lanes |
| mutants caught | 26 of 30 | lane 28 (17 of 20 in control logic); top 27 (19 of 20) | lane 28 (17 of 20 in control logic); top 27 (19 of 20) (lane 27, top 27) |
| coverage | 90% of lines and branches | lane 98.9% and 98.7%; top 99.3% and 99.2% | lane 98.9% and 98.7%; top 99.3% and 99.2% (as before) |
| bus plan | matches the routed top | fails 222 of 14,783 items (Known gaps) | the check that measures every segment fails Release 2.1 (917 of 14,845 items); the earlier check passed it (4,001 items) |
| TopMetal2 spacing (TM2.bR) | 5 um where a line is wider than 5 um and runs over 50 um beside another | 70 shapes, 2,380 wide pairs, none closer; with a chip strap on each strap end, 140 shapes, 3,570 pairs, none closer, and the kit's deck clean on the supply layers | 70 shapes, 2,380 wide pairs, none closer; with a chip strap on each strap end, 140 shapes, 3,570 pairs, none closer, and the kit's deck clean on the supply layers (as before) |
| timing views | no port optimistic by more than 10 ps, three corners | top func mode: none; top shift mode: `rst_n` setup 16 ps optimistic at the slow corner, so `make handoff-readback` fails (Known gaps); largest pessimism 92 ps (`scan_in[2]` setup, slow); lane: `make lane-view-flat` passes | top: none; largest pessimism 38 ps (`scan_in[1]` setup at the slow corner) (49 ps); lane: none but hold at two lane-to-lane pins, up to 48 ps at the slow corner (`sin_data[85]`, flat slack 1.204 ns or more; `make lane-view-flat`) (lane views without derates: hold up to 0.110 ns, setup up to 0.663 ns) |
| scan | four chains a lane and four at the top, shift through every chain | 20 chains, 5,982 bits compared, 0 mismatches | 20 chains, 5,982 bits compared, 0 mismatches (5,982) |

`PATTERNS_PER_CYCLE` is 2, because its lane count lies nearest the estimate of 15,000
cells.

## Known gaps

The Release notes, sections Release 2.2 (not signed off), Release 2.1 and Release 2.0, give
each gap with its figures and cause.

- The bus plan check fails the lane's crossings of its window SRAMs: in the Gate copy sign-off run 26 `sin_*` bits run over the plan's 1,000 um (up to 1,308 um), 23 run up to 846 um off Metal5 (on Metal3 along an SRAM's edge where the Bus plan run traced them), and three `rin_*` bits run up to 820 um off Metal5, one of them 1,001.2 um long; Release 2.1's lane fails them too. The lane's global router reads Metal5's line-to-via pitch as 0.62 um, with TopMetal1 as its top layer, and takes about 60 of the 150 sum-bus nets across window SRAM 0 up to 100 um above their band (Bus plan run).
- The bus plan check also fails 50 `sum_*` inputs over the plan's 375 um (up to 687.5 um) and 116 over its detour bar, and one bus-register wire to lane 0 (`sin_complete`, 393.8 um against 375 um), in the Gate copy sign-off run. The Bus plan run traced the `sum_*` failures to the port buffer and two delay cells for hold that stand across the input register's station; this build's were not traced.
- `make handoff-readback` fails on the Gate copy sign-off run's views: the top's shift-mode Liberty view reads `rst_n`'s setup check at the slow corner 0.016 ns optimistic against flat timing (bar 0.010 ns). Flat timing's worst check from `rst_n` in shift mode is the clock gating check of lane 2's result-queue gate, reached through the reset synchronizer's consumer mux and the lane's local reset mux, with 35.08 ns of slack in the 40 ns shift period. The difference is slew: STA gives the consumer mux's output the slower edge of its select, the `test_mode` port, which the read-back drives through `sg13g2_buf_4` while the views stage times every port with one ideal ramp, and a Liberty table of `rst_n` cannot follow another port's slew (Gate copy sign-off run). The Bus plan run's views passed this read-back.
- Release 2.2's top setup margin is +0.072 ns in the Gate copy sign-off run (Bus plan run +0.157 ns, Release 2.1 +0.173 ns), short of the +0.236 ns that one Release 2.1 route trial reached. It runs from the result register (`res_data[49]`), at lane 3's pins, into the list's entry register (`g_entry[4].info[7]`) in the band.
- Release 2.2's lane setup margin is +0.262 ns (Release 2.1 +0.453 ns); Release 1.4's +0.495 ns is missed by 0.233 ns.
- Of the 6.475 mW idle at the slow corner (Release 2.1), the causes above 5% are the repeaters on long clock wires (0.373 mW a lane, 1.085 mW at the top), the top's registers (0.719 mW), each lane's free tree (0.168 mW a lane) and SRAMs (0.137 mW a lane), and the top's east and west region trees (0.402, 0.321 mW) (Clock power run).
- Two flow limits rest on single cases: the ECO's 0.8 ns stage threshold and its 0.1 ns hold margin.
- Test-mode resets are specified with both clocks held only. Other cases are listed misses of the handshake testbench (design review rows E3, E4, E6).
- A deselected SRAM keeps one enable at 1. A lane's SRAMs draw 0.137 mW idle, below the 5% that called for a cut.
- The core-reset marker is outside the scan chains, because it loads a constant.
- Surviving mutants in CI (`64bf7d8`): top 3, 13, 18 (no port reached, not a proof), 102 (not probed beyond the bench); lane 2, 94, 104 (as Release 1.4), 11 (prover undecided), 98 (hidden by the gate). None lies in the new queue gate.
- The held-clock runs hold only between milliseconds. The 10 ns clear is met trivially, since the simulations have no delays.
- A diode is placed at every routed pin above 90% of an antenna limit, because the router's checker reads up to 5% under the kit's deck. The margin is taken from the differences seen.
- A diode stands at each of the 83 top gates that a lane output drives, because the router's checker counts a block output's diffusion on every layer.
- The top's Liberty views are judged at one driver (`sg13g2_buf_4`) and load (20 fF). The shift views leave out the two reset paths that cross clocks, which `make flat-timing` alone covers (Shift views run).
- The lane ECO times on sign-off's extraction and reads its constraints after its parasitics, and keeps no hold floor. On the rebuilt lane its verdict read setup 1.8 ps better than sign-off (+0.264 against +0.262 ns) and hold within 0.5 ps. It chooses one reference register for its port delays over both corners, where sign-off chooses one a corner, so a verdict within about 2 ps of zero can pass the ECO and fail sign-off (Lane ECO extraction run).
- The end-fed drop is static with ideal strap ends. Fed from the west ends alone it is 1.950%, against 3% (Release 2.1).
- The straps cover 20.3% of the top on TopMetal2, under the kit's 25% (TM2.c), which the chip must make up. TM2.bR at the strap meeting rests on the project's check.
- Short blocks repeat across units and scripts, as `duplicates` lists, among them the lane's west and east port-buffer placement.

## RTL freeze

The RTL of Release 2.1 is frozen at commit `2766098`, which gives each lane's result queue
and the top's input register data a clock gate. The RTL of Release 2.0 is frozen at commit
`1c92df2`, which adds the clock gates and the status handshake fix to the RTL of Releases
1.0 to 1.4 (frozen at `daae875`). A later
change needs a reason from a report, a review or a failing test. The outlines are
`bse_lane` 1240.00 x 1488.00 um (52% utilization, aspect 1.2) and `bse_top`
5223.36 x 1727.46 um (20.16 um channels, columns and band at 52% fill).

## Use

CI runs `.ci/run`, which runs `make ci`. Run `make ci` in a checkout to repeat it.
`make signoff` takes hours and runs outside CI.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels through `signoff`, the handshake, latency and reset benches, the lane through global placement with its floorplan check, and the early checks |
| `make signoff` | both levels from source to GDS, `signoff run` on each, the project's own checks and the hand-off views; make fails at the end if any step did |
| `make lane-views`, `make top-final` | one level to its final database and GDS |
| `make handoff`, `make handoff-readback` | the hand-off views in `build/handoff/` (Integration notes, section Hand-off views), and their read-back |
| `make lef-compare LEF_REFERENCE=DIR` | both hand-off LEFs against an earlier release's, shape for shape |
| `make bench`, `make latency`, `make xcheck`, `make xcheck-netlist` | the benches alone, and the four-state reset check on the final netlists |
| `make status-handshake`, `make status-handshake-limits` | the handshake testbench of `bse_cfg_sync`, and its cases outside the interface, which fail |
| `make power-idle`, `make power-typical` | idle power at the slow and typical corners, and power and drop at the typical corner |
| `make lane-view-derate`, `make lane-view-flat` | the lane views' checks against the derated constraints (within 1 ps), and against flat timing |
| `make model` | the model's self-test, and the bench cases again from the model |

Every step of `make signoff` (`SIGNOFF_STEPS` in `mk/signoff.mk`) is a target of its own,
as are the clock reports, scan shift and the top's timing views. Each stage saves a
database under `build/` and runs again only when its inputs change.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`.
`.ci/run` installs the few Debian packages that the scripts call and fails when a tool
is missing.

## Documents

[Sembabule-BSE specification](doc/specification.rst), [Interface](doc/interface.rst),
[Design review](doc/design_review.rst), [Lane port budgets and floorplan](doc/lane_budgets.rst),
[Bus plan](doc/bus_plan.rst), [Integration notes](doc/integration.rst),
[Release notes](doc/release_notes.rst) and [Runs](runs/README.rst).
