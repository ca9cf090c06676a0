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

The routed top of Release 2.0 (Clock gating run, working build of commit `fda5976`): the
four lanes as abstracts, the west column for the sum input and normalizer, the narrow east
column for the result register, and the north band with the register file, the crossings
and the eight-strongest list at its east end. The routed lane, with its search pipeline
gated, is in `runs/bse_lane_routed.png`.

**Release 2.0 (commit `9b0c37b`) is signed off.** One `make signoff` from a clean clone of
`9b0c37b`, with `build/` empty and the clone not advanced while it ran, passed all 20 steps,
and `signoff run` and `signoff run --release` give SIGNOFF PASS on the lane (30 checks) and
on the top (31 checks) in that build (Release 2.0 run). Release 1.4 (`ea91559`) stays
rebuildable from its own commit. An earlier clean build of `fda5976`, with the same code,
failed the top's `record` alone, on a figure that commit had recorded on an earlier database.
Main has moved on since the release: the commits after `9b0c37b` and their state are listed
under Since Release 2.0.

## Release 2.0

Release 2.0 cuts the idle power. The engine searches a 120-ms window in about 1.6 ms and
then waits, and Release 1.4 drew 50.26 mW idle at the slow corner, 55% of its busy power
(Idle power run). Release 2.0 draws 16.23 mW idle at the slow corner, 32.3% of Release
1.4's, and 17.77 mW over a window at `BIN_COUNT` 32 (Release 1.4: 51.59 mW). Both levels are rebuilt
from new RTL with Release 1.4's floorplans, outlines, pins and straps, so the chip's
integration does not change: the hand-off LEFs of both levels equal Release 1.4's, pin shape
for pin shape and obstruction for obstruction (`make lef-compare`).

- The RTL is frozen at commit `1c92df2`. Each lane clocks its search pipeline (sequencer,
  rotator, bit sums, combiner, peak and the two-port SRAMs, 1,886 of its 2,432 registers)
  from one clock gate, open from `search_start` until the search's last record has left the
  peak, and in reset. The top gates its window timer, gain, record count, list control,
  event counts and register file on the events that load them. Port registers,
  synchronizers and reset registers keep their clocks, and every gate is transparent in
  scan shift. The status handshake fix of Release 1.4's ECO is part of the RTL
  (specification, sections Lane clock gating and Top clock gating).
- Every bench run passes unchanged on the RTL and on the netlists; cycles per cell-bin (162
  at `BIN_COUNT` 3), survivors 164,020 cycles after the last millisecond and both 8-cycle
  bounds are as before. The seventh design review covered the gating (rows G1 to G4; G1 was
  fixed in the design).
- A bench case, `idle`, and the configurations `signoff/bse_lane_idle.toml` and
  `signoff/bse_top_idle.toml` measure idle power with sign-off's own power check, the
  top's with the goal of at most a third of Release 1.4's at the slow corner
  (`make power-idle`). The window average follows the specification, section Power.
- The top's clock trees are built of buffers up to eight strengths and its early port
  registers are delayed by clock net, which took the top's own idle power from 5.59 mW on
  the first rebuild to 4.04 mW (Clock gating run, Release 2.0 run). The ECO configurations and `eco/`
  have left main, and the top's grid stage runs the straps to both die edges.

| | |
|---|---|
| commit | `9b0c37b`, built from a clean clone with `build/` empty by `make signoff`, the clone not advanced while it ran (Release 2.0 run); the code is that of `fda5976`, whose own clean build failed `record` alone |
| closed | lane SIGNOFF PASS and `--release` PASS (30 checks, setup +0.086 ns, hold +0.015 ns); top SIGNOFF PASS and `--release` PASS (31 checks, setup +0.094 ns, hold +0.100 ns); every project check of `make signoff` (20 of 20), among them flat timing, clock hops, scan shift, the reset check on the netlists, TopMetal2 spacing, the routed bus plan, the strict antenna deck, the drops fed at the strap ends at both corners and from one edge, the strap meeting, the idle power with its goal, and the hand-off views from Release 2.0's top with their read-back |
| open | the idle causes listed under Known gaps, each with its figure |
| rebuild | `make signoff` from a clean clone (157 minutes on 15 cores with nothing else running; 198 minutes in the Release 2.0 run, which shared the machine with other runs) |

## Since Release 2.0

- `b2139db` adds `make lane-view-derate` and `make lane-view-flat`, which read a build and
  change nothing in it. They show that the lane's timing views carry no derates (Lane view
  derate run, and Known gaps).
- The commit after `4ed5b64` writes the lane's views with derated checks: the views stage
  replaces each check of `write_timing_model`'s model with the constraint timed with the
  derates in the same session. The top's ECO now buffers a port-driven net that misses its
  slew limit (`test_mode`, which `buffer_ports` leaves alone). The top was rebuilt on those
  views in a working build: its ECO closes in two rounds, `signoff run` gives SIGNOFF PASS
  (30 checks, record not applicable since that run recorded the figures now in
  `runs/signoff.csv`), setup +0.183 ns and hold +0.101 ns, and flat timing gives hold
  +0.063 ns at the fast corner against Release 2.0's +0.032 ns (Lane view derate run,
  sections Top rebuilt on views with derated checks and Sign-off of the rebuilt top). The
  lane itself is unchanged. No clean `make signoff` of this commit has run yet, so it is no
  release, and the `--release` runs on it are still to come.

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

The hand-off views, in `build/handoff/`, are written from Release 2.0's top database
(`build/top`):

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

| Target | Specification's limit | Measured (Release 2.0 run, commit `9b0c37b`; Release 1.4 run in brackets) |
|---|---|---|
| core clock, lane | 102.3 MHz (9.775 ns) at the slow corner with 5% OCV, hold also at the fast corner | setup +0.086 ns, hold +0.015 ns (+0.495 and +0.047 ns) (sign-off, extracted) |
| core and AHB-Lite clocks, top | 102.3 and 50 MHz, as above | setup +0.094 ns (func, slow), hold +0.100 ns (fast); both modes, all corners pass (+0.069 and +0.046 ns) |
| flat timing across both levels | no negative slack, both modes | func: setup +0.086 ns (slow), hold +0.032 ns (fast); shift: setup +3.082 ns, hold +0.032 ns (func +0.069 and +0.041 ns) |
| port registers' spread | sign-off's port-skew bar | top 0.382 ns (`hclk`) and 0.318 ns (`clk`), lane 0.468 ns from the mean; the clocks check passes at both levels (top 0.365, lane 0.508 ns) |
| cycles per cell-bin | at most 190 | 162 at `BIN_COUNT` 3 (sustained workload), as before |
| survivors after the last millisecond | within 2 ms (204,600 cycles) | 164,020 cycles at `BIN_COUNT` 32 (bench `+test=withheld`), as before |
| west port to SRAM write, every lane | at most 8 cycles | 5 + k in lane k (8 in lane 3, `make latency`), as before |
| survivor to east port, every lane | at most 8 cycles plus waiting | 5 - k plus waiting (`make latency`), as before |
| lane size | about 15,000 cells (bar 30,000) | 13,843 cells, buffers and ties aside, at `PATTERNS_PER_CYCLE` 2 (13,954; 25,831 at 4, Lane synthesis count run) |
| top's own size | about 12,000 cells (bar 24,000) | 12,401 cells, buffers and ties aside (12,426 in the frozen design of Release 1.4) |
| whole design | about 72,000 cells and 16 SRAMs | 67,773 cells over both levels, 16 SRAMs (68,242) |
| utilization | 52% at the floorplan | lane 51.8% at the floorplan, 58.0% routed (57.6%); top regions with logic: west and register region 61.7% routed |
| static IR drop, slow corner (1.08 V) | 1.5% in the lane, 1.5% in the top | lane 0.870% (1.407%); top 0.082% (0.099%) (sign-off, supply pins as ideal sources) |
| static IR drop, typical corner (1.2 V) | not a sign-off corner | lane 0.846%, top 0.082% with each lane at its typical power (lane 1.415%, top 0.101%) (`make power-typical`) |
| static IR drop fed at the strap ends | 3% per rail, lane and top added | slow: VDD 1.248%, VSS 1.257% (1.834% and 1.843%); typical: VDD 1.226%, VSS 1.234% (1.845%, 1.854%); fed from the west ends alone at the slow corner 2.185% and 2.157% (2.888%, 2.863%), from the east ends alone 2.105% and 2.093% (2.799%, 2.786%) |
| idle power, whole design, slow corner | at most a third of Release 1.4's 50.26 mW (16.75 mW) | 16.23 mW, 32.3% of Release 1.4's; lane 3.05 mW (11.08 mW); typical corner 19.80 mW (62.40 mW), lane 3.71 mW (13.76 mW) (`make power-idle`) |
| window-average power at `BIN_COUNT` 32 | not limited | 17.77 mW at the slow corner, 21.72 mW at the typical (51.59 and 64.06 mW) |
| power | not limited | sustained workload, slow corner: lane 18.87 mW (21.32 mW), whole design 79.91 mW (91.41 mW; top's own cells 4.42 mW, 6.12 mW); typical corner: lane 23.40 mW (26.43 mW), whole design 99.01 mW with each lane at its typical power (113.30 mW; top's own cells 5.40 mW, 7.56 mW) |
| DRC and LVS | clean | clean at both levels |
| antennas | none over the kit's rules | sign-off's check clean at both levels; the kit's deck made stricter, no marker in 31 rules on the top's GDS with its four lanes |
| mutants caught | 26 of 30 | lane 27 (17 of 20 in control logic); top 27 (18 of 20) (lane 27, released top 26) |
| coverage | 90% of lines and branches | lane 98.9% and 98.7%; top 99.3% and 99.2% (as before) |
| bus plan | matches the routed top | 4,001 items, 0 failed; longest channel wire 21.36 um (as before) |
| TopMetal2 spacing (TM2.bR) | 5 um where a line is wider than 5 um and runs over 50 um beside another | 70 shapes, 2,380 wide pairs, none closer; with a chip strap on each strap end, 140 shapes, 3,570 pairs, none closer, and the kit's deck clean on the supply layers (as before) |
| timing views | no port optimistic by more than 10 ps, three corners | none; largest pessimism 49 ps (`scan_in[2]` setup at the slow corner) (83 ps) |
| scan | four chains a lane and four at the top, shift through every chain | 20 chains, 5,982 bits compared, 0 mismatches (5,983) |

`PATTERNS_PER_CYCLE` is 2, because its lane count lies nearest the estimate of 15,000
cells.

## Known gaps

- Idle causes above 5% that Release 2.0 leaves (Release 2.0 run, idle run at the slow corner,
  `power/instances.tsv` grouped by unit). The goal of a third of Release 1.4's idle power is
  met, but these causes remain, each above 5% of the whole design's idle power:
  - each lane's free-running clock tree, 1.73 mW a lane (6.91 mW for four),
    sixteen-strength buffers at every level and a chain of 13 of them at the clock root that
    makes the lane's insertion delay;
  - the lane's port-register delay cells, 164 a lane, 0.49 mW a lane (1.96 mW);
  - the lane's result station, whose 189 registers take every edge, 0.44 mW a lane
    (1.76 mW);
  - the top's own clock trees, 2.84 mW, which feed the port registers and the gates.
  The changes that cut the top's trees (eight-strength buffers, delay cells by clock net)
  apply to the lane's tree stage too, and gating the result station between records is an
  RTL change; both need a rebuild of both levels that this release did not make.
- The flow's three limits that rest on single cases: the ECO mends a stage over 0.8 ns on a
  failing path (one path, 1.26 ns, set it); the ECO's hold margin is 0.1 ns because the
  lane's fast view read a top path into a lane port register behind the search gate 59 ps
  better than flat timing did; and the top balances its port registers against the mean of
  all the clock's registers as sign-off does, while the lane keeps the mean of its port
  registers, which its sign-off passes.
- Release 2.0's lane views carry no derates: `write_timing_model` writes each check from the
  lane's nominal delays, and as a scalar. Against flat timing of both levels, its top reads
  the checks into the lanes up to 0.110 ns optimistic for hold at the fast corner and up to
  0.663 ns for setup at the slow corner (Lane view derate run). At the 59 ps path above the
  view lies 74 ps below the derated constraint; the 15 ps between the two was not traced.
  Release 2.0's flow and its `signoff run` time the top on those views; flat timing of both
  levels does not, and it passes in both modes at every corner. Since Release 2.0 the views
  stage writes the derated checks (Since Release 2.0); on the top rebuilt with them the
  views read hold within 0.011 ns of flat timing, and setup still up to 0.474 ns optimistic
  where a long top wire brings a slow edge to a lane pin, since the checks stay scalars
  (at least 2.3 ns of slack there).
- Test-mode resets are specified with both clocks held only. With the clocks running,
  `rst_n` near an `hclk` edge can change a transfer's registers at that edge, and a reset
  of both with `hresetn` released first sets `STATUS.CORE_RESET`. In functional mode a
  core reset that falls before the register file's first status transfer after `hresetn`
  is reported as part of a reset of both. These cases stay in the handshake testbench as
  listed misses (`make status-handshake-limits`, design review rows E3, E4 and E6).
- The SRAM wrappers leave one enable of a deselected macro at 1 (a two-port SRAM's port A
  write and port B read enables, a window SRAM's read enable as the inverse of its write),
  and the kit's Liberty charges such a macro 0.3 to 0.6 pJ a clock edge. The two-port
  SRAMs take the gated clock. Idle, the four SRAMs of a lane draw 0.137 mW, 4.5% of the
  lane's idle power and about 3.4% of the whole design's, below the 5% that called for a
  cut, so the window SRAMs' enables were left as they are.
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
- The top's smallest setup margin, +0.094 ns at the slow corner in Release 2.0 (+0.069 ns in
  Release 1.4), is the eight-strongest list: the result register's `res_data[32]` to the
  enable of list entry 1's clock gate, 7.97 ns through 27 cells against a gate clock that
  arrives 1.33 ns before the launching register's (Release 2.0 run, `make worst-paths`).
  A gate's enable is due before its own clock pin, at the root of its branch.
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
  two clock generators have the same shape. The top's tree stage delays port registers by
  clock net and its ECO resizes slow drivers with the same few lines as the lane's stages,
  which were left as signed off rather than made to share them.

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
| `make lef-compare LEF_REFERENCE=DIR` | the hand-off LEFs of both levels against those of an earlier release's hand-off folder: size, every pin shape and every obstruction |
| `make lane-clock-report`, `make top-clock-report`, `make top-clock-hops` | skew, insertion delay and clock-pin slew at every corner and mode, as sign-off reads them; the insertion into each lane copy and the skew at every bus hop and crossing |
| `make lane-scan-shift`, `make top-scan-shift` | shift through every chain of the final netlists |
| `make flat-timing`, `make tm2-spacing`, `make top-bus-plan-routed`, `make top-check-floorplan` | the cross-level checks on the final top, and the top's row, channels (at most 25 um), region fill and port sides |
| `make lane-view-derate`, `make lane-view-flat` | each lane view's checks against the constraints timed again with and without the derates (fails unless the views hold the derated ones within 1 ps); and the top's slack at each lane input on the views and on `write_timing_model`'s nominal models against flat timing |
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
