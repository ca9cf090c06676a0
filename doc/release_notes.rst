Release notes
=============

A release of Sembabule-BSE is one commit of both levels, `bse_lane` and `bse_top`, built
by `make signoff` from a clean clone with `build/` empty. Figures name the run that made
them, as listed in Runs. A path or make target that has since left main is that of the
release's commit.

Release 2.2 (not signed off)
----------------------------

Release 2.2 makes the routed top follow the bus plan, with the RTL frozen at `2766098` and
the testbench unchanged. It is not signed off: its working build of commit `3d3ca15` gives
SIGNOFF PASS at both levels, but the bus plan check fails 222 of its 14,783 items and the
release run has not been made (Gate copy sign-off run).

- The bus plan check measures every segment of the plan's Segments table on the routed
  top and, for the segments inside the lane, on the routed lane: each bus wire's routed
  length, its route against the distance between its pins, its layers, and every
  station's registers against its region. It fails Release 2.1's routed top on 917 of
  14,845 items, where the earlier check passed 4,001.
- The top's input register, bus register and result register stand in regions of their
  own beside the pins that they serve, sized from the netlist in the floorplan script
  (bus plan, section Top floorplan). The bus register's wires to lane 0 run up to 362 um
  (1.4 mm and up to 5.4 mm around lane 0 in Release 2.1).
- Global routing lowers the Metal2 and Metal4 adjustments to 0.3 and 0, since the
  normalizers' inputs and outputs now run up the west column. It ends in 2 extra rounds
  with no overflow and no bus net around a lane (31 rounds and up to 41 detours in
  Release 2.1).
- The route stage keeps only the stations' placement groups, so its repair legalizes its
  own buffers without DPL-0036. Before the ECO the routed top stood at setup -0.940 ns,
  hold -0.104 ns and 3 electrical misses (Release 2.1: -0.881 ns, -0.290 ns, 100).
- Each lane output is driven by a buffer at the lane's east edge, and `make lane-view-flat`
  passes, now a step of `make signoff`: the lane views read the lane-to-lane pins within
  +0.006 ns of flat timing (Release 2.1: +0.048 ns at `sin_data[85]`).
- The top's Liberty views come for shift mode as well, and the read-back judges both modes
  with the 10 ps bar (Shift views run).
- The tree stage gives the sum-bus stations a clock root of their own and the result
  register's root a place in free rows, reads the constraints again after its delay chains,
  and moves late port registers up their trees.
- The lane ECO times on sign-off's extraction (cut resistances from the technology LEF,
  each corner's capacitance scaled alone) and reads its constraints again after its
  parasitics, with no hold floor. Its verdict on the rebuilt lane lies within 1.8 ps of
  sign-off's (Lane ECO extraction run).
- The top's tree stage gives a clock gate a copy in each other region that holds its
  registers, so that the input register's tree stays at the west column's foot; a trial
  route put the `clk` port registers within +0.198 and -0.247 ns of the mean (Lane ECO
  extraction run), and the top's sign-off reads them within 0.237 ns, where the Bus plan
  run's build failed the clocks check at 0.815 ns (Gate copy sign-off run).

.. list-table:: Release 2.2 working build
   :stub-columns: 1
   :widths: 15 85

   * - build
     - the working build of commit `3d3ca15`, from an empty `build/` on a new machine, not a
       clean clone, its steps run one by one (Gate copy sign-off run)
   * - passed
     - lane SIGNOFF PASS (setup +0.262 ns, hold +0.082 ns); top SIGNOFF PASS (setup
       +0.072 ns, hold +0.102 ns, `clk` port registers 0.237 ns from the mean); both with
       `--record`; flat timing (func +0.072 and +0.082 ns); `make lane-view-flat`; the
       floorplan, TopMetal2, strict antenna and strap checks; end-fed drop 1.088% (VDD) and
       1.094% (VSS) at the slow corner; idle power 6.322 mW at the slow corner (Release 2.1
       6.475 mW) and busy power 63.41 mW (63.72 mW); the hand-off views, whose
       read-back passes but for the one item below
   * - failed
     - the bus plan check on the `sum_*` inputs (50 lengths, 116 detours, one layer run),
       one bus-register wire to lane 0 (393.8 um against 375 um) and the lane's `sin_*` and
       `rin_*` crossings (222 of 14,783 items); `make handoff-readback` on the top's
       shift-mode Liberty view, 0.016 ns optimistic at `rst_n`'s setup check at the slow
       corner (bar 0.010 ns)
   * - not run
     - the release run: `make signoff` from a clean clone, `signoff run --release` at both
       levels, and `make lef-compare` against Release 2.1's hand-off folder

Release 2.1
-----------

Release 2.1 (commit `e8caf30`) is signed off. One `make signoff` from a clean clone of
`e8caf30`, with `build/` empty and the clone not advanced while it ran, passed all 20
steps. `signoff run` and `signoff run --release` give SIGNOFF PASS on the lane (30 checks)
and on the top (31 checks) in that build (Release 2.1 run).

Release 2.1 cuts the idle power again and takes the lane's margins back. The whole design
draws 6.475 mW idle at the slow corner, 39.9% of Release 2.0's 16.225 mW, against the goal
of half (8.11 mW), and 63.72 mW busy (Release 2.0: 79.91 mW). Over a window at `BIN_COUNT`
32 it draws 7.79 mW at the slow corner (17.77 mW). Both levels are rebuilt with Release
2.0's floorplans, outlines, pins and straps, and their hand-off LEFs equal Release 2.0's
(`make lef-compare`), so the chip's integration does not change.

- The RTL is frozen at commit `2766098`. Each lane's result queue has a clock gate of its
  own, and the top's input register data sits behind the gain gate (specification,
  sections Result chain and Top clock gating). Every bench run passes unchanged on the RTL
  and on the netlists, and both 8-cycle bounds are as before. The eighth design review
  found no fault in the gated RTL (design review, section Idle gating of Release 2.1).
- The lane's clock trees are built from their loads, with no delay chains at the root and
  no port-register delay cells. Each clock gate is taken from the level of its parent tree
  at which its own tree ends beside the parent's ungated registers. The lane's mean clock
  arrival falls from 2.92 to 1.98 ns at the slow corner, and the top's regions balance to
  the mean that the lane's views stage writes, so the top's `clk` mean falls from 5.60 to
  4.02 ns (specification, section Clock trees). The top's gates are moved up their trees
  as the lane's are, before the clock drivers are split over the fanout limit.
- The lane's setup margin is +0.453 ns and its hold margin +0.064 ns (Release 2.0: +0.086
  and +0.015 ns). The top's are +0.173 and +0.101 ns (+0.094 and +0.100 ns).
- The lane views write their input checks as tables over clock and data slew and their
  clock-to-output arcs as tables over clock slew and load (Lane view derate run). They
  meet the 10 ps bar against flat timing but for hold at two lane-to-lane pins (Known gaps
  below).
- The top's route stage finishes design repair on placement parasitics when its buffers
  stop the legalizer, and restarts the incremental route the same way for hold repair.

.. list-table:: Release 2.1 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `e8caf30`, built from a clean clone with `build/` empty by `make signoff`, the clone
       not advanced while it ran (Release 2.1 run). Its lane and top databases are
       byte-equal to the working builds of the Clock power run.
   * - closed
     - lane SIGNOFF PASS and `--release` PASS (30 checks, setup +0.453 ns, hold +0.064 ns);
       top SIGNOFF PASS and `--release` PASS (31 checks, setup +0.173 ns, hold +0.101 ns);
       every project check of `make signoff` (20 of 20), the idle power with its goal, and
       the hand-off views from Release 2.1's top with their read-back
   * - open
     - the lane views' hold optimism at two lane-to-lane pins and the idle causes, listed
       under Known gaps below, each with its figure
   * - rebuild
     - `make signoff` from a clean clone (187 minutes on 15 cores, shared with other runs
       for part of it)

Known gaps
~~~~~~~~~~

The gaps of Release 2.0 below stand unless named here.

- The lane views are optimistic for hold at `sin_data[85]` of lanes 1 to 3 by up to
  0.048 ns at the slow corner, 0.025 ns at the typical and 0.014 ns at the fast, and at
  `sin_data[67]` by up to 0.014 ns. The upstream lane's drivers of these outputs stand
  301 um inside its east edge, and one clock-to-output arc cannot hold that wire's
  resistance. The least flat hold slack at these pins is 1.204 ns at the slow corner and
  0.395 ns at the fast (Release 2.1 run, section Lane views).
- Idle, at the slow corner, the causes above 5% of the whole design's 6.475 mW are the
  repeaters on long clock wires (0.373 mW a lane, 1.085 mW at the top, most of the top's on
  the wires from the region roots to the gates moved up their trees), the top's registers
  (0.719 mW), each lane's free tree (0.168 mW a lane) and SRAMs (0.137 mW a lane), and the
  top's east and west region trees (0.402 and 0.321 mW) (Clock power run, section Idle
  power).
- Release 1.4's lane setup margin (+0.495 ns) is missed by 0.042 ns. The path runs from
  `rin_valid` to `u_result_station.rout_data[6]` through the station's select, against the
  specification's input budget.
- The top's `clk` port registers lie within 0.467 ns of their mean, against sign-off's
  0.5 ns, because `u_cfg_sync.list_copied` arrives late. A route with Metal4's adjustment at
  0.05 put it 0.010 ns over (Clock power run, section Bus register detours).
- Global routing takes up to 41 of the bus register's 128 nets to lane 0 around the lane
  (up to 6.4 mm), because the west column's vertical tracks just above lane 0's pins are
  about 7 short. The top passes sign-off with the detours. The bus register's flops spread
  over the column, so their wires run up to 1.4 mm against the bus plan's 130 um, in
  Release 2.0 too, and the bus plan check does not measure that segment.
- The route stage's hold repair stops on its own legalization (DPL-0036) in every try,
  because it places its buffers over the lanes (3 of 3 in each try of the Release 2.1
  build), and the ECO closes hold.
- The top's smallest setup margin (+0.173 ns) runs from the result register's
  `res_data[45]` into entry 4 of the eight-strongest list.

Release 2.0
-----------

Release 2.0 (commit `9b0c37b`) is signed off. One `make signoff` from a clean clone of
`9b0c37b`, with `build/` empty and the clone not advanced while it ran, passed all 20
steps. `signoff run` and `signoff run --release` give SIGNOFF PASS on the lane (30 checks)
and on the top (31 checks) in that build (Release 2.0 run). An earlier clean build of
`fda5976`, with the same code, failed the top's `record` alone, on a figure that commit had
recorded on an earlier database.

Release 2.0 cuts the idle power. The engine searches a 120-ms window in about 1.6 ms and
then waits, and Release 1.4 drew 50.26 mW idle at the slow corner, 55% of its busy power
(Idle power run). Release 2.0 draws 16.23 mW idle at the slow corner, 32.3% of Release
1.4's, and 17.77 mW over a window at `BIN_COUNT` 32 (Release 1.4: 51.59 mW). Both levels
are rebuilt from new RTL with Release 1.4's floorplans, outlines, pins and straps, so the
chip's integration does not change. The hand-off LEFs of both levels equal Release 1.4's,
pin shape for pin shape and obstruction for obstruction (`make lef-compare`).

- The RTL is frozen at commit `1c92df2`. Each lane clocks its search pipeline (sequencer,
  rotator, bit sums, combiner, peak and the two-port SRAMs, 1,886 of its 2,432 registers)
  from one clock gate. The gate is open from `search_start` until the search's last record
  has left the peak, and in reset. The top gates its window timer, gain, record count, list
  control, event counts and register file on the events that load them. Port registers,
  synchronizers and reset registers keep their clocks, and every gate is transparent in
  scan shift. The status handshake fix of Release 1.4's ECO is part of the RTL
  (specification, sections Lane clock gating and Top clock gating).
- Every bench run passes unchanged on the RTL and on the netlists. Cycles per cell-bin (162
  at `BIN_COUNT` 3), survivors 164,020 cycles after the last millisecond and both 8-cycle
  bounds are as before. The seventh design review covered the gating (rows G1 to G4, of
  which G1 was fixed in the design).
- A bench case, `idle`, and the configurations `signoff/bse_lane_idle.toml` and
  `signoff/bse_top_idle.toml` measure idle power with sign-off's own power check, the top's
  with the goal of at most a third of Release 1.4's at the slow corner (`make power-idle`).
  The window average follows the specification, section Power.
- The top's clock trees are built of buffers up to eight strengths, and its early port
  registers are delayed by clock net. This took the top's own idle power from 5.59 mW on
  the first rebuild to 4.04 mW (Clock gating run, Release 2.0 run).
- The ECO configurations and `eco/` have left main, and the top's grid stage runs the
  straps to both die edges.

.. list-table:: Release 2.0 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `9b0c37b`, built from a clean clone with `build/` empty by `make signoff`, the clone
       not advanced while it ran (Release 2.0 run). The code is that of `fda5976`, whose
       own clean build failed `record` alone.
   * - closed
     - lane SIGNOFF PASS and `--release` PASS (30 checks, setup +0.086 ns, hold +0.015 ns);
       top SIGNOFF PASS and `--release` PASS (31 checks, setup +0.094 ns, hold +0.100 ns);
       every project check of `make signoff` (20 of 20), among them flat timing, clock
       hops, scan shift, the reset check on the netlists, TopMetal2 spacing, the routed bus
       plan, the strict antenna deck, the drops fed at the strap ends at both corners and
       from one edge, the strap meeting, the idle power with its goal, and the hand-off
       views from Release 2.0's top with their read-back
   * - open
     - the idle causes listed under Known gaps below, each with its figure
   * - rebuild
     - `make signoff` from a clean clone (157 minutes on 15 cores with nothing else
       running; 198 minutes in the Release 2.0 run, which shared the machine with other
       runs)

Hand-off views
~~~~~~~~~~~~~~

The hand-off views of Release 2.0, in `build/handoff/`, are written from its top database
(`build/top`). The integration notes give the outline, pins, power hookup at the strap
ends, clocks and resets, the port budgets, the bus plan, the antenna data, how the chip
reads the timing views and their port timing against flat timing, and what was not
checked.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - View
     - Files
   * - layout
     - `bse_top.gds`, `bse_lane.gds`
   * - abstract, with pins, obstructions, supply pins and antenna data on every signal pin
     - `bse_top.lef`, `bse_lane.lef`
   * - timing of the top, from flat timing with 5% OCV, read with `-min` (early) and `-max`
       (late)
     - `bse_top_{slow,typ,fast}_early.lib`, `bse_top_{slow,typ,fast}_late.lib`
   * - timing of the lane, each corner written in a session of its own
     - `bse_lane_{slow,typ,fast}.lib`
   * - netlists
     - `bse_top.v`, `bse_lane.v`
   * - parasitics, each corner
     - `bse_top_{slow,typ,fast}.spef`, `bse_lane_{slow,typ,fast}.spef`
   * - constraints of each mode, with the port budgets resolved to their reference pins
     - `bse_top.func.sdc`, `bse_top.shift.sdc`, `bse_lane.func.sdc`, `bse_lane.shift.sdc`

Known gaps
~~~~~~~~~~

- Idle causes above 5% that Release 2.0 leaves (Release 2.0 run, idle run at the slow
  corner, `power/instances.tsv` grouped by unit). The goal of a third of Release 1.4's idle
  power is met, but each of these causes remains above 5% of the whole design's idle power:

  - each lane's free-running clock tree, 1.73 mW a lane (6.91 mW for four), with
    sixteen-strength buffers at every level and a chain of 13 of them at the clock root
    that makes the lane's insertion delay;
  - the lane's port-register delay cells, 164 a lane, 0.49 mW a lane (1.96 mW);
  - the lane's result station, whose 189 registers take every edge, 0.44 mW a lane
    (1.76 mW);
  - the top's own clock trees, 2.84 mW, which feed the port registers and the gates.

  The changes that cut the top's trees (eight-strength buffers, delay cells by clock net)
  apply to the lane's tree stage too, and gating the result station between records is an
  RTL change. Both need a rebuild of both levels that this release did not make.
- Three limits of the flow rest on single cases. The ECO mends a stage over 0.8 ns on a
  failing path, because one path (1.26 ns) set it. The ECO's hold margin is 0.1 ns, because
  the lane's fast view read a top path into a lane port register behind the search gate
  59 ps better than flat timing did. The top balances its port registers against the mean
  of all the clock's registers as sign-off does, while the lane keeps the mean of its port
  registers, which its sign-off passes.
- The lane views of Release 2.0 carry no derates. `write_timing_model` writes each check
  from the lane's nominal delays, and as a scalar. Against flat timing of both levels, the
  top reads the checks into the lanes up to 0.110 ns optimistic for hold at the fast corner
  and up to 0.663 ns for setup at the slow corner (Lane view derate run). At the 59 ps path
  above, the view lies 74 ps below the derated constraint, and the 15 ps between the two
  was not traced. Release 2.0's flow and its `signoff run` time the top on those views.
  Flat timing of both levels does not, and it passes in both modes at every corner. The
  views with derated checks are part of Release 2.1 above.
- Test-mode resets are specified with both clocks held only. With the clocks running,
  `rst_n` near an `hclk` edge can change a transfer's registers at that edge, and a reset
  of both with `hresetn` released first sets `STATUS.CORE_RESET`. In functional mode a
  core reset that falls before the register file's first status transfer after `hresetn`
  is reported as part of a reset of both. These cases stay in the handshake testbench as
  listed misses (`make status-handshake-limits`, design review rows E3, E4 and E6).
- The SRAM wrappers leave one enable of a deselected macro at 1 (a two-port SRAM's port A
  write and port B read enables, and a window SRAM's read enable as the inverse of its
  write), and the kit's Liberty charges such a macro 0.3 to 0.6 pJ a clock edge. The
  two-port SRAMs take the gated clock. Idle, the four SRAMs of a lane draw 0.137 mW, 4.5%
  of the lane's idle power and about 3.4% of the whole design's. This is below the 5% that
  called for a cut, so the window SRAMs' enables were left as they are.
- The core-reset marker is a plain flop outside the scan chains, as the reset registers
  are, because it loads a constant.
- Mutant survivors at the top (CI run of `b42be71`) are 3, 13 and 18, as Release 1.4's 3,
  12 and 17, for which no legal sequence reached a port in the tests of the Top mutants run
  (simulation and argument, not a proof). Control mutant 102 (`u_lane3.u_peak.merge` never
  reset) was not probed beyond the bench. Mutant 93 (`u_sum_in.gain_load` inverted) needs
  a window boundary without an idle cycle, which the bench never sends (design review, row
  G2). In the lane, 11 (`u_search_gate.enable` stuck at 1) changes no port and the prover
  did not decide it in its time, and 98 (`u_addr_gen.front_active` never reset) removes a
  reset that the gate hides.
- The held-clock runs place their holds between milliseconds, never with a beat held at
  the sum port, and reach the transfers' phases by stepping the hold instant, because the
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
- The top's smallest setup margin, +0.094 ns at the slow corner (+0.069 ns in Release
  1.4), is the eight-strongest list. The path runs from the result register's
  `res_data[32]` to the enable of list entry 1's clock gate, 7.97 ns through 27 cells,
  against a gate clock that arrives 1.33 ns before the launching register's (Release 2.0
  run, `make worst-paths`). A gate's enable is due before its own clock pin, at the root of
  its branch.
- The lane ECO's own extraction still scales resistance with capacitance and gives the fast
  corner 0.79 of the extracted capacitance, because it was left as signed off. The lane
  passes sign-off on sign-off's extraction.
- The end-fed drop is static, with each strap end an ideal source and no chip grid or
  package, and it takes the lane's worse rail (VDD) for both rails. Fed from one edge alone
  it comes within 0.2 points of the 3% limit (`make top-ir-one-edge`), so the chip must
  feed both ends.
- The straps cover 20.3% of the top's outline on TopMetal2, below the kit's global minimum
  of 25% (TM2.c), which the chip's own TopMetal2 must make up. Sign-off's DRC leaves
  density out. The kit's deck did not flag two wide chip straps 4 um apart at the strap
  meeting, so TM2.bR there rests on the project's spacing check.
- The RTL repeats its local reset block (a reset register and its test bypass mux) in each
  unit, and `duplicates` lists these and the port lists of the top and the lane. The two
  levels' view scripts and the floorplan and bus-plan checks also share a few short blocks
  (view writing, pass and fail reporting, the lane lookup), and the bench's two clock
  generators have the same shape. The top's tree stage delays port registers by clock net
  and its ECO resizes slow drivers with the same few lines as the lane's stages, which
  were left as signed off rather than made to share them.

Release 1.4
-----------

Release 1.4 (commit `ea91559`) is signed off. `signoff run` and `signoff run --release`
give SIGNOFF PASS on the lane and on its released top, the status handshake ECO. Main no
longer holds the ECOs of Release 1.4, and `make signoff` at `ea91559` rebuilds it. Release
1.4 keeps the frozen RTL, scripts and databases of Release 1.3, which make still rebuilds
byte for byte, and adds the status handshake ECO as the released top.

- The patch in `eco/status_handshake.patch` is applied by make to a copy of `rtl/`. In test
  mode either reset clears both sides of the configuration and status transfers, and a
  core-reset marker reports a reset of `rst_n` alone on the next `hclk` edge (interface,
  section Resets). Functional mode is unchanged.
- The patched copy is synthesized with the frozen settings, and `eco/cone_patch.py` carries
  the register inputs that differ in function into a copy of the strap ECO's routed
  database. Nine cells are added, two removed and 14 register pins moved, and no other cell
  is moved or resized (`make status-final`, in `build/top_eco_status`). The new cells sit
  where their pins can be reached past the kept wires. The 28 changed nets that carry wires
  are routed in a session in which every other net is held as it is (`eco/held_route.py`),
  with seven antenna diodes on `test_mode`, and copied back shape for shape
  (`eco/status_splice.py`). 30 nets are rerouted, as the patch derives.
- `signoff/bse_top_eco_status.toml` judges it with the top's locked limits, a frozen table
  against the strap ECO's database and goals derived from the patch. `make signoff` runs it
  beside the frozen design's two configurations, and every project check of `make signoff`
  (flat timing, scan shift, reset check, TopMetal2 spacing, bus plan, strict antennas,
  drops fed at the strap ends, strap meeting, hand-off views and their read-back) reads
  the released top.
- The sixth design review covered the fix and found five more cases, shown in a testbench
  of the handshake (`make status-handshake`). Two were fixed in the design and three are
  left to the interface (rows E2 to E6).
- The top's typical-corner power run counts each lane at the lane's typical power
  (`make power-typical`).

The north band around the ECO's cells is in `runs/eco_status_area.png`.

.. list-table:: Release 1.4 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `ea91559`, built from a clean clone with `build/` empty by `make signoff`, the clone
       not advanced while it ran (Release 1.4 run)
   * - closed
     - lane SIGNOFF PASS and `--release` PASS; released top SIGNOFF PASS and `--release`
       PASS, with bench, coverage (99.3%, 99.2%), mutants (26 of 30), gatesim,
       equivalence, timing in both modes at every corner (setup +0.069 ns, hold
       +0.046 ns), DRC, LVS, antennas, the drop at the slow corner, its frozen items and
       its five ECO goals (9 cells added, 2 removed, none resized or moved, 30 nets
       rerouted); every project check of `make signoff` (20 of 20), among them flat
       timing, scan shift through 20 chains, the reset check, the bus plan, TopMetal2
       spacing, the strict antenna deck, the drops fed at the strap ends at both corners
       and from one edge, and the read-back of the hand-off views (228 PASS, no FAIL)
   * - open
     - `bse_top` and `bse_top_eco`, which describe the frozen RTL: bench, coverage,
       mutants and gatesim on `reset_held_core` (`signoff/pending`)
   * - rebuild
     - `make signoff` from a clean clone (143 minutes on 15 cores), which builds both
       ECOs, writes the views (`make handoff`) from the released top and reads them back

Release 1.3
-----------

Release 1.3 (commit `fbd3668`) is not signed off. The lane passes a whole `signoff run`
and its `--release` run (SIGNOFF PASS), with power and static drop judged at the slow
corner. The top's bench found a fault of the frozen RTL. After a test-mode reset of
`rst_n` alone with both clocks held, applied while a status transfer is open,
`STATUS.CORE_RESET` is never set (Top mutants run, section Design fault found). The failing
run stays in the bench, so the top and its strap ECO end SIGNOFF OPEN on bench, coverage,
mutants and gatesim, all listed in `signoff/pending`, and the ECO's `--release` run fails.
With that run left out (`make top-function-measure`), the top's mutant bar is met, 26 of
30.

Release 1.3 keeps Release 1.2's RTL, netlists and layout. It changes the bench, the
documents and the sign-off configurations.

- The interface's section Test specifies a reset in test mode applied as a tester does,
  with both clocks held, and the integration notes give the sequence. Two bench runs apply
  it from power-up and in mid-traffic. `reset_held` (both resets, and `hresetn` alone)
  passes and catches the top's survivor 30, and `reset_held_core` (`rst_n` alone) fails on
  the design fault above.
- Sign-off judges power and static drop at the slow corner (1.08 V, 125 C) at both levels.
  `make power-typical` measures the typical corner in runs of its own, and the drop fed at
  the strap ends is run at both corners.

.. list-table:: Release 1.3 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `fbd3668`, built from a clean clone with `build/` empty by `make signoff`, the clone
       not advanced while it ran (Release 1.3 run)
   * - closed
     - lane SIGNOFF PASS and `--release` pass; top and strap ECO every check of their whole
       runs but those below (27 and 28 passed); the ECO's frozen items and goals; the
       static drop at the slow corner at both levels and fed at the strap ends; every
       project check of `make signoff` (19 of 19)
   * - open
     - `bse_top` and `bse_top_eco`: bench, coverage, mutants and gatesim, on the design
       fault of `reset_held_core`; the ECO's `--release` run fails on the same four
   * - rebuild
     - `make signoff` from a clean clone (115 minutes on 15 cores), which also writes the
       views (`make handoff`) and reads them back

Release 1.2
-----------

Release 1.2 (commit `28fb9ef`) is not signed off. The lane passes a whole `signoff run`
and its `--release` run (SIGNOFF PASS). The top and its strap ECO pass every check of their
whole runs but the mutant bar, 25 of 30 caught against 26, so both runs end SIGNOFF OPEN
and the ECO's `--release` run fails. None of the five survivors reached a port in three
kinds of test (Top mutants run), and the item is in `signoff/pending` for both
configurations. Every project check of `make signoff` passes.

Release 1.2 keeps Release 1.1's netlist, placement, signal routing, port budgets and
timing. Its SPEF differs only at 147 nets near the west and east edges, which gain at most
0.24 fF under the extended straps. The hand-off changes in three ways.

- The TopMetal2 supply straps and their LEF pins reach the west and east die edges, by a
  metal-only ECO (`eco/tm2_straps.tcl`) on a copy of the routed top that make rebuilds
  byte for byte. The ECO's sign-off configuration, `signoff/bse_top_eco.toml`, holds every
  other layer, the cells, the netlist, the clock tree and the pins frozen against that
  database. Its goals pass with no cell added, removed, resized or moved and only VDD and
  VSS rerouted (Strap ECO).
- The top's Liberty views are an early and a late view for each corner, written from flat
  timing of both levels with sign-off's 5% OCV. The read-back fails where any port's view
  is optimistic by more than 10 ps at any corner. The Release 1.1 views fail it in every
  port group, and the new ones pass.
- Every Liberty view of both levels gives VDD and VSS as `pg_pin`, and the read-back shows
  OpenSTA and OpenROAD taking them as supplies that match the LEF's.

.. list-table:: Release 1.2 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `28fb9ef`, built from a clean clone with `build/` empty by `make signoff`. The clone
       started at `cc3d6e4` and was fast-forwarded during the top's sign-off step by
       commits that change only later steps (Release 1.2 run).
   * - closed
     - lane SIGNOFF PASS and `--release` pass; top and strap ECO timing in both modes at
       every corner, DRC, LVS, antennas as sign-off reads them and under the kit's deck
       made stricter, IR drop, power, clocks and port skew; the ECO's frozen items and
       goals; flat timing, bus plan, TopMetal2 spacing, the drop fed at the strap ends, the
       strap meeting, scan shift, reset check on the netlists, read-back of every hand-off
       view with no view optimistic at any port and corner
   * - open
     - `bse_top:mutants` and `bse_top_eco:mutants`, 25 of 30 against 26
   * - rebuild
     - `make signoff` from a clean clone (115 minutes on 15 cores, shared with other runs),
       which also writes the views (`make handoff`) and reads them back

Release 1.1
-----------

Release 1.1 (commit `64638e7`) is not signed off. The lane passes a whole `signoff run`
and its `--release` run (SIGNOFF PASS). The top passes every check of its own whole run
but the mutant bar, 25 of 30 caught against 26, so its run ends SIGNOFF OPEN and its
`--release` run fails. None of the five survivors reached a port in three kinds of test
(Top mutants run), and the item is in `signoff/pending`. Every project check of
`make signoff` passes, the strict antenna deck included.

The top's Liberty views of Release 1.1 are one view a corner (`bse_top_{slow,typ,fast}.lib`),
each written in a session of its own from an SDC without a driving cell on the clock port,
as are the lane's. The other views are of the same kinds as in Release 2.0 above.

.. list-table:: Release 1.1 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `64638e7`, built from a clean clone with `build/` empty by `make signoff`, which
       also ran `make handoff` and the read-back (Release 1.1 run). The later commits renew
       the sign-off record, add the run records and make the top's later stages rerun on
       new lane views, and change nothing that a clean build produces.
   * - closed
     - lane SIGNOFF PASS and `--release` pass; top timing in both modes at every corner,
       DRC, LVS, antennas as sign-off reads them and under the kit's deck made stricter,
       IR drop, power, clocks and port skew; flat timing, bus plan, TopMetal2 spacing, scan
       shift, reset check on the netlists, ECO correlation with sign-off (0.0 ps at the 80
       worst endpoints), read-back of every hand-off view
   * - open
     - `bse_top:mutants`, 25 of 30 against 26
   * - rebuild
     - `make signoff` from a clean clone (139 minutes on 15 cores, shared with other runs),
       then `make handoff` writes the views again from that build

Release 1.0
-----------

Release 1.0 (commit `29594be`) is not signed off. The lane passes a whole `signoff run` and
its `--release` run (SIGNOFF PASS). The top passes every check of its own whole run but the
mutant bar, 25 of 30 caught against 26, so its run ends SIGNOFF OPEN and its `--release`
run fails. None of the five survivors reached a port in three kinds of test (Top mutants
run). The project's strict antenna check also stays open, at 94 markers within 2% of the
limit. Both items are in `signoff/pending`. Every other project check of `make signoff`
passes. The hand-off views are of the same kinds as in Release 1.1.

.. list-table:: Release 1.0 build
   :stub-columns: 1
   :widths: 15 85

   * - commit
     - `29594be`, built from a clean clone with `build/` empty by `make signoff`, which
       also ran `make handoff` and the read-back (Release 1.0 run)
   * - closed
     - lane SIGNOFF PASS and `--release` pass; top timing in both modes at every corner,
       DRC, LVS, antennas as sign-off reads them, IR drop, power, clocks and port skew;
       flat timing, bus plan, TopMetal2 spacing, scan shift, reset check on the netlists,
       ECO correlation with sign-off (0.0 ps at the 80 worst endpoints), read-back of every
       hand-off view
   * - open
     - `bse_top:mutants`, 25 of 30 against 26; `make:top-antenna-strict`, 94 markers,
       worst ratio 203.81 against 200
   * - rebuild
     - `make signoff` from a clean clone (95 minutes on 15 cores), then `make handoff`
       writes the views again from that build
