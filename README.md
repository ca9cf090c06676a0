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

The routed top after its strap ECO (Release 1.2 run): the four lanes as abstracts, the
west column for the sum input and normalizer, the narrow east column for the result
register, and the north band with the register file, the crossings and the
eight-strongest list at its east end. The routed lane of Release 2.0, with its search
pipeline gated, is in `runs/bse_lane_routed.png` (Clock gating run).

**Release 1.4 (commit `ea91559`) is the signed-off release: `signoff run` and `signoff run
--release` give SIGNOFF PASS on the lane and on its released top, the status handshake ECO.**
The figures of the targets table are those of its Release 1.4 run unless a row names
Release 2.0.

**Release 2.0 is not signed off.** It cuts the idle power: the engine searches a window in
about 1.6 ms of every 120 ms, and Release 1.4 drew 50.26 mW idle, 55% of its busy power
(Idle power run). At this landing Release 2.0 has reached these steps:

- The RTL is frozen at commit `1c92df2`: a clock gate on each lane's search pipeline, gates
  on the top's registers that wait for events, and the status handshake fix in the RTL. Every
  bench run passes unchanged on it, with `make latency`, `make xcheck` and the handshake
  testbench, and the seventh design review found four minor faults, of which the one in the
  design is fixed (Clock gating run).
- The lane is rebuilt from it with Release 1.4's floorplan and pins (its LEF pins and
  obstructions equal Release 1.4's), and `signoff run` and `signoff run --release` give
  SIGNOFF PASS on it in the working build, 30 checks passed, with setup +0.086 ns and hold
  +0.015 ns. A lane draws
  3.05 mW idle at the slow corner (Release 1.4: 11.08 mW) and 3.71 mW at the typical corner
  (13.76 mW); busy at the slow corner it draws 18.87 mW (21.32 mW). These figures come from
  the working build of commit `74c6372`, not from a clean clone (Clock gating run).
- The top's grid stage now reaches both die edges with the straps of Release 1.4, and the
  ECOs leave main (`make signoff` at `ea91559` rebuilds Release 1.4). The top's rebuild
  found that its floorplan followed the cells' area and moved the outline; the floorplan
  now keeps Release 1.4's outline. The top routes with it, but its timing ECO does not
  close yet: setup -0.663 ns at the slow corner, from the result register to the enable of
  a list entry's clock gate (Clock gating run).
- On the top's database of that ECO, which does not close timing (-0.038 ns after its second
  round), the whole design draws 17.775 mW idle at the slow corner: 35% of Release 1.4's,
  against the goal of a third (16.75 mW). The four lanes take 12.19 mW of it and the top's
  own clock trees 4.38 mW.

## Release 1.4

Main no longer holds the ECOs of Release 1.4: `make signoff` at commit `ea91559` rebuilds
it. Release 1.4 keeps the frozen RTL, scripts and databases of Release 1.3, which make still
rebuilds byte for byte, and adds the status handshake ECO as the released top.

- The patch in `eco/status_handshake.patch` is applied by make to a copy of `rtl/`. In test
  mode either reset clears both sides of the configuration and status transfers, and a
  core-reset marker reports a reset of `rst_n` alone on the next `hclk` edge (interface,
  section Resets). Functional mode is unchanged.
- The patched copy is synthesized with the frozen settings, and `eco/cone_patch.py` carries
  the register inputs that differ in function into a copy of the strap ECO's routed
  database: nine cells added, two removed, 14 register pins moved, no other cell moved or
  resized (`make status-final`, in `build/top_eco_status`). The new cells sit where their
  pins can be reached past the kept wires, and the 28 changed nets that carry wires are
  routed in a session in which every other net is held as it is (`eco/held_route.py`), with
  seven antenna diodes on `test_mode`, and copied back shape for shape
  (`eco/status_splice.py`): 30 nets rerouted, as the patch derives.
- `signoff/bse_top_eco_status.toml` judges it with the top's locked limits, a frozen table
  against the strap ECO's database and goals derived from the patch. `make signoff` runs it
  beside the frozen design's two configurations, and every project check of `make signoff`
  (flat timing, scan shift, reset check, TopMetal2 spacing, bus plan, strict antennas,
  drops fed at the strap ends, strap meeting, hand-off views and their read-back) now reads
  the released top.
- The design review's sixth review covered the fix and found five more cases, shown in a
  testbench of the handshake (`make status-handshake`), of which two were fixed in the
  design and three are left to the interface (rows E2 to E6).
- The top's typical-corner power run counts each lane at the lane's typical power
  (`make power-typical`).

The north band around the ECO's cells is in `runs/eco_status_area.png`.

| | |
|---|---|
| commit | `ea91559`, built from a clean clone with `build/` empty by `make signoff`, the clone not advanced while it ran (Release 1.4 run) |
| closed | lane SIGNOFF PASS and `--release` PASS; released top SIGNOFF PASS and `--release` PASS, with bench, coverage (99.3%, 99.2%), mutants (26 of 30), gatesim, equivalence, timing in both modes at every corner (setup +0.069 ns, hold +0.046 ns), DRC, LVS, antennas, the drop at the slow corner, its frozen items and its five ECO goals (9 cells added, 2 removed, none resized or moved, 30 nets rerouted); every project check of `make signoff` (20 of 20), among them flat timing, scan shift through 20 chains, the reset check, the bus plan, TopMetal2 spacing, the strict antenna deck, the drops fed at the strap ends at both corners and from one edge, and the read-back of the hand-off views (228 PASS, no FAIL) |
| open | `bse_top` and `bse_top_eco`, which describe the frozen RTL: bench, coverage, mutants and gatesim on `reset_held_core` (`signoff/pending`) |
| rebuild | `make signoff` from a clean clone (143 minutes on 15 cores), which builds both ECOs, writes the views (`make handoff`) from the released top and reads them back |

## Release 1.3

Release 1.3 keeps Release 1.2's RTL, netlists and layout. It changes the bench, the
documents and the sign-off configurations.

- The interface's section Test specifies a reset in test mode applied as a tester does,
  with both clocks held, and the integration notes give the sequence. Two bench runs apply
  it from power-up and in mid-traffic: `reset_held` (both resets, and `hresetn` alone)
  passes and catches the top's survivor 30, and `reset_held_core` (`rst_n` alone) fails on
  the design fault above.
- Sign-off judges power and static drop at the slow corner (1.08 V, 125 C) at both levels.
  `make power-typical` measures the typical corner in runs of its own, and the drop fed at
  the strap ends is run at both corners.

| | |
|---|---|
| commit | `fbd3668`, built from a clean clone with `build/` empty by `make signoff`, the clone not advanced while it ran (Release 1.3 run) |
| closed | lane SIGNOFF PASS and `--release` pass; top and strap ECO every check of their whole runs but those below (27 and 28 passed); the ECO's frozen items and goals; the static drop at the slow corner at both levels and fed at the strap ends; every project check of `make signoff` (19 of 19) |
| open | `bse_top` and `bse_top_eco`: bench, coverage, mutants and gatesim, on the design fault of `reset_held_core`; the ECO's `--release` run fails on the same four |
| rebuild | `make signoff` from a clean clone (115 minutes on 15 cores), which also writes the views (`make handoff`) and reads them back |

## Release 1.2

Release 1.2 keeps Release 1.1's netlist, placement, signal routing, port budgets and
timing. Its SPEF differs only at 147 nets near the west and east edges, which gain at most
0.24 fF under the extended straps. The hand-off changes in three ways.

- The TopMetal2 supply straps and their LEF pins reach the west and east die edges, by a
  metal-only ECO (`eco/tm2_straps.tcl`) on a copy of the routed top that make rebuilds
  byte for byte. The ECO's sign-off configuration, `signoff/bse_top_eco.toml`, holds every
  other layer, the cells, the netlist, the clock tree and the pins frozen against that
  database, and its goals pass with no cell added, removed, resized or moved and only VDD
  and VSS rerouted (Strap ECO run).
- The top's Liberty views are an early and a late view for each corner, written from flat
  timing of both levels with sign-off's 5% OCV. The read-back fails where any port's view is
  optimistic by more than 10 ps at any corner; the Release 1.1 views fail it in every port
  group, and the new ones pass.
- Every Liberty view of both levels gives VDD and VSS as `pg_pin`, and the read-back shows
  OpenSTA and OpenROAD taking them as supplies that match the LEF's.

| | |
|---|---|
| commit | `28fb9ef`, built from a clean clone with `build/` empty by `make signoff`; the clone started at `cc3d6e4` and was fast-forwarded during the top's sign-off step by commits that change only later steps (Release 1.2 run) |
| closed | lane SIGNOFF PASS and `--release` pass; top and strap ECO timing in both modes at every corner, DRC, LVS, antennas as sign-off reads them and under the kit's deck made stricter, IR drop, power, clocks and port skew; the ECO's frozen items and goals; flat timing, bus plan, TopMetal2 spacing, the drop fed at the strap ends, the strap meeting, scan shift, reset check on the netlists, read-back of every hand-off view with no view optimistic at any port and corner |
| open | `bse_top:mutants` and `bse_top_eco:mutants`, 25 of 30 against 26 |
| rebuild | `make signoff` from a clean clone (115 minutes on 15 cores, shared with other runs), which also writes the views (`make handoff`) and reads them back |

## Hand-off views

The hand-off views, in `build/handoff/`, are written from the released top's database, the
status handshake ECO (`build/top_eco_status`):

| View | Files |
|---|---|
| layout | `bse_top.gds`, `bse_lane.gds` |
| abstract, with pins, obstructions, supply pins and antenna data on every signal pin | `bse_top.lef`, `bse_lane.lef` |
| timing of the top, from flat timing with 5% OCV, read with `-min` (early) and `-max` (late) | `bse_top_{slow,typ,fast}_early.lib`, `bse_top_{slow,typ,fast}_late.lib` |
| timing of the lane, each corner written in a session of its own | `bse_lane_{slow,typ,fast}.lib` |
| netlists | `bse_top.v`, `bse_lane.v` |
| parasitics, each corner | `bse_top_{slow,typ,fast}.spef`, `bse_lane_{slow,typ,fast}.spef` |
| constraints of each mode, with the port budgets resolved to their reference pins | `bse_top.func.sdc`, `bse_top.shift.sdc`, `bse_lane.func.sdc`, `bse_lane.shift.sdc` |

The integration notes give the outline, pins, power hookup at the strap ends, clocks and
resets, the port budgets, the bus plan, the antenna data, how the chip reads the timing
views and their port timing against flat timing, and what was not checked.

## Targets

| Target | Specification's limit | Measured (Release 1.4 run) |
|---|---|---|
| core clock, lane | 102.3 MHz (9.775 ns) at the slow corner with 5% OCV, hold also at the fast corner | setup +0.495 ns, hold +0.047 ns (sign-off, extracted) |
| core and AHB-Lite clocks, top | 102.3 and 50 MHz, as above | released top: setup +0.069 ns (func, slow), hold +0.046 ns (fast); both modes, all corners pass (frozen design +0.067 and +0.046 ns) |
| flat timing across both levels | no negative slack, both modes | released top, func: setup +0.069 ns (slow), hold +0.041 ns (fast); shift: setup +2.676 ns, hold +0.041 ns |
| port registers' spread | sign-off's port-skew bar | top 0.365 ns, lane 0.508 ns from the mean; the clocks check passes at both levels |
| cycles per cell-bin | at most 190 | 162 at `BIN_COUNT` 3 (sustained workload) |
| survivors after the last millisecond | within 2 ms (204,600 cycles) | 164,020 cycles at `BIN_COUNT` 32 (bench `+test=withheld`) |
| west port to SRAM write, every lane | at most 8 cycles | 5 + k in lane k (8 in lane 3, `make latency`) |
| survivor to east port, every lane | at most 8 cycles plus waiting | 5 - k plus waiting (`make latency`) |
| lane size | about 15,000 cells (bar 30,000) | 13,954 cells, buffers and ties aside, at `PATTERNS_PER_CYCLE` 2 (25,831 at 4, Lane synthesis count run) |
| top's own size | about 12,000 cells (bar 24,000) | 12,426 cells in the frozen design, buffers and ties aside; the ECO adds 9 and removes 2 |
| whole design | about 72,000 cells and 16 SRAMs | 68,242 cells over both levels, 16 SRAMs |
| utilization | 52% at the floorplan | lane 51.8% at the floorplan (Lane synthesis count run), 57.6% routed; top regions 51.5% |
| static IR drop, slow corner (1.08 V) | 1.5% in the lane, 1.5% in the top | lane 1.407% (VDD) and 1.390% (VSS); top 0.099% (sign-off, supply pins as ideal sources) |
| static IR drop, typical corner (1.2 V) | not a sign-off corner | lane 1.415% (VDD); top 0.101% (VSS) with each lane at its typical power (`make power-typical`) |
| static IR drop fed at the strap ends | 3% per rail, lane and top added | slow: VDD 1.834%, VSS 1.843% (top 0.427% and 0.436%); typical: VDD 1.845%, VSS 1.854% (top 0.429% and 0.438%); fed from the west ends alone at the slow corner 2.888% and 2.863%, from the east ends alone 2.799% and 2.786% |
| idle power, whole design, slow corner | at most a third of Release 1.4's 50.26 mW (16.75 mW) | Release 1.4: 50.26 mW, lane 11.08 mW; typical corner 62.40 mW (Idle power run). Release 2.0: lane 3.05 mW (typical 3.71 mW), whole design 17.775 mW on a top that does not yet close timing, goal missed by 1.03 mW (Clock gating run) |
| window-average power at `BIN_COUNT` 32 | not limited | Release 1.4: 51.59 mW at the slow corner, 64.06 mW at the typical (Idle power run) |
| power | not limited | sustained workload, slow corner: lane 21.32 mW, whole design 91.41 mW (top's own cells 6.12 mW); typical corner: lane 26.43 mW, whole design 113.30 mW with each lane at its typical power (top's own cells 7.56 mW) |
| DRC and LVS | clean | clean at both levels |
| antennas | none over the kit's rules | sign-off's check clean at both levels; the kit's deck made stricter, 0 markers on the top's GDS with its four lanes |
| mutants caught | 26 of 30 | lane 27; released top 26 (19 of 20 in control logic); frozen top not counted by the tool while `reset_held_core` fails (open), 26 without that run |
| coverage | 90% of lines and branches | lane 98.9% and 98.7%; released top 99.3% and 99.2%; frozen top not measured by the tool (open) |
| bus plan | matches the routed top | 4,001 items, 0 failed; longest channel wire 21.36 um |
| TopMetal2 spacing (TM2.bR) | 5 um where a line is wider than 5 um and runs over 50 um beside another | 70 shapes, 2,380 wide pairs, none closer; with a chip strap on each strap end, 140 shapes, 3,570 pairs, none closer, and the kit's deck clean on the supply layers |
| timing views | no port optimistic by more than 10 ps, three corners | none; largest pessimism 83 ps (`scan_in[1]` setup at the slow corner) |
| scan | four chains a lane and four at the top, shift through every chain | 20 chains, 5,983 bits compared, 0 mismatches |

`PATTERNS_PER_CYCLE` is 2, because its lane count lies nearest the estimate of 15,000
cells.

## Known gaps

- Release 2.0's top does not close: its timing ECO ends at -0.038 ns setup at the slow corner,
  on the list entries' gate enables, with one electrical item, so its sign-off and every
  project check on it wait for the next build, and its idle power (17.775 mW) misses the
  goal of 16.75 mW (Clock gating run). `make power-idle` also fails on the idle
  configuration's two other goals, which `--only power,goals` does not measure.
  The hand-off views and the figures of the targets table are still Release 1.4's.
- Test-mode resets are specified with both clocks held only. With the clocks running,
  `rst_n` near an `hclk` edge can change a transfer's registers at that edge, and a reset
  of both with `hresetn` released first sets `STATUS.CORE_RESET`. In functional mode a
  core reset that falls before the register file's first status transfer after `hresetn`
  is reported as part of a reset of both. These cases stay in the handshake testbench as
  listed misses (`make status-handshake-limits`, design review rows E3, E4 and E6).
- The SRAM wrappers leave one enable of a deselected macro at 1 (a two-port SRAM's port A
  write and port B read enables, a window SRAM's read enable as the inverse of its write),
  and the kit's Liberty charges such a macro 0.3 to 0.6 pJ a clock edge. The two-port
  SRAMs now take the gated clock. The window SRAMs' share, about 0.12 mW a lane by the
  Liberty's figures, was left as it is because the SRAMs were 2.4% of the idle power; it
  is to be measured on the rebuilt design.
- The core-reset marker is a plain flop outside the scan chains, as the reset registers
  are, since it loads a constant.
- Mutant survivors at the top (CI run of `b42be71`): 3, 13 and 18, as Release 1.4's 3, 12
  and 17, for which no legal sequence reached a port in the tests of the Top mutants run
  (simulation and argument, not a proof); control mutant 102 (`u_lane3.u_peak.merge`
  never reset), not probed beyond the bench; and 93 (`u_sum_in.gain_load` inverted), which
  needs a window boundary without an idle cycle that the bench never sends (design review,
  row G2). In the lane, 11 (`u_search_gate.enable` stuck at 1) changes no port, and the
  prover did not decide it in its time, and 98 (`u_addr_gen.front_active` never reset)
  removes a reset that the gate hides.
- The held-clock runs place their holds between milliseconds, never with a beat held at
  the sum port, and reach the transfers' phases by stepping the hold instant, since the
  bench sees only ports. The 10 ns clear of the specification is met trivially, because
  the simulations have no delays.
- The router's checker reads an SRAM data input up to 5% and a cell input about 1% under
  the kit's deck, so both levels put a diode at every routed pin above 90% of a limit
  (22 in the lane, 166 at the top with the 83 below). The margin is taken from the
  differences seen, not derived from the deck's rules.
- A diode stands beside each top gate that a lane output drives (83), because the router's
  checker counts a block output's diffusion on every layer, with or without a LAYER on it,
  while the lane's driver joins the pin only on the pin's layer.
- The top's Liberty views are judged at the read-back's driver (`sg13g2_buf_4`) and load
  (20 fF) only, in func mode. Their 2 ps driver margin comes from the read-back's worst
  residue, and a chip driver much stronger or weaker than the read-back's on the long
  `scan_in` port nets may see another lumped-against-distributed difference.
- The top's smallest setup margin, +0.067 ns at the slow corner in the frozen design and
  +0.069 ns in the released top, is the eight-strongest list's power compare of entry 6,
  fed by the result register's `res_data[63]` (Release 1.1 run). Sizing that compare was
  not tried, since no ECO was asked to touch it.
- The lane ECO's own extraction still scales resistance with capacitance and gives the fast
  corner 0.79 of the extracted capacitance, since it was left as signed off. The lane
  passes sign-off on sign-off's extraction.
- The end-fed drop is static, with each strap end an ideal source and no chip grid or
  package, and it takes the lane's worse rail (VDD) for both rails. Fed from one edge alone
  it comes within 0.2 points of the 3% limit (`make top-ir-one-edge`), so the chip must feed
  both ends.
- The straps cover 20.3% of the top's outline on TopMetal2, below the kit's global minimum
  of 25% (TM2.c), which the chip's own TopMetal2 must make up. Sign-off's DRC leaves
  density out. The kit's deck did not flag two wide chip straps 4 um apart at the strap
  meeting, so TM2.bR there rests on the project's spacing check.
- The RTL repeats its local reset block (a reset register and its test bypass mux) in
  each unit, and `duplicates` lists these and the port lists of the top and the lane.
  The two levels' view scripts and the floorplan and bus-plan checks also share a few
  short blocks (view writing, pass and fail reporting, the lane lookup), and the bench's
  two clock generators have the same shape.

## RTL freeze

The RTL of Release 2.0 is frozen at commit `1c92df2`, which adds the clock gates and the
status handshake fix to the RTL of Releases 1.0 to 1.4, frozen at `daae875`. Later changes
need a reason from a report, a review or a failing test. The outlines are `bse_lane` 1240.00 x 1488.00 um (52%
utilization, aspect 1.2) and `bse_top` 5223.36 x 1727.46 um (the lane row with 20.16 um
channels, and the columns and the band at 52% fill).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of both levels through `signoff`, the handshake testbench, the latency and reset benches, the lane through global placement with its floorplan check, and the early check of both levels |
| `make signoff` | both levels from their sources to GDS, `signoff run` on the lane and the top, and the project's own checks on the top's database: flat timing, clock hops, worst paths, ECO correlation, TopMetal2 spacing, routed bus plan, strict antennas, the drop fed at the strap ends at both corners and from one edge, the strap meeting, the reset check on the netlists, the benches, the idle power of both levels, the hand-off views and their read-back; each step runs and make fails at the end if any did |
| `make status-handshake`, `make status-handshake-limits` | the handshake testbench of `bse_cfg_sync`, and its cases outside the interface, which fail |
| `make top-ir-one-edge` | the top's static drop fed from the west or the east strap ends alone, at the slow corner |
| `make top-ir-end-fed`, `make top-ir-end-fed-typical`, `make top-strap-meeting` | the top's static drop with the supply fed at the strap ends alone, added to the lane's, at the slow corner (from the sign-off runs) and at the typical corner (from `make power-typical`), and a chip strap on every strap end under the kit's deck and the TopMetal2 spacing check |
| `make power-typical` | power and static drop of the lane and the top at the typical corner, the top counting each lane at the lane's typical power |
| `make power-idle` | idle power of the lane and the whole design at the slow and the typical corner, with the idle run's two milliseconds without a search as the workload (`signoff/bse_lane_idle.toml`, `signoff/bse_top_idle.toml`) |
| `make top-timing-views` | the top's early and late Liberty views of each corner from flat timing |
| `make lane-views`, `make top-final` | one level to its final database and GDS (the lane also to its views for the top) |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels in `build/handoff/`, and those views read as a chip reads them |
| `make lane-clock-report`, `make top-clock-report`, `make top-clock-hops` | skew, insertion delay and clock-pin slew at every corner and mode, as sign-off reads them; the insertion into each lane copy and the skew at every bus hop and crossing |
| `make lane-scan-shift`, `make top-scan-shift` | shift through every chain of the final netlists |
| `make flat-timing`, `make tm2-spacing`, `make top-bus-plan-routed`, `make top-check-floorplan` | the cross-level checks on the final top, and the top's row, channels (at most 25 um), region fill and port sides |
| `make worst-paths`, `make top-eco-correlation` | the five worst setup and hold paths of each level and mode, and the top's own timing ECO against sign-off's timing at the 20 worst endpoints of each check |
| `make top-antenna-strict` | the kit's antenna deck, made stricter at run time, in deep mode on the top's GDS |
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
