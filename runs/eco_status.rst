Status handshake ECO
====================

Release 1.3's testbench found a fault of the frozen RTL. After a test-mode reset of `rst_n`
alone with both clocks held, applied while a status transfer is open,
`STATUS.CORE_RESET` was never set. The register file's `status_acknowledge` is cleared by
`hresetn` only and still held 1, so the core's first status transfer after the release,
which carries the reset flag (`core_fresh`), was taken as acknowledged on its second
`clk` edge and never loaded (held reset 7 of `reset_held_core`, `STATUS` read 0x2000 for
0x2800 at cycle 38992).

Cause and fix
-------------

The four-phase handshakes rely on each side seeing the other's request or acknowledge fall
while it is in reset. In functional mode both clocks run for at least 5 `hclk` periods of
any reset, and they do. A tester holds both clocks, so the side that was not reset keeps the
state of a transfer that the reset cut. Three ways were tried on the frozen bench
(`reset_held_core`, 11 other runs unchanged):

.. list-table::
   :header-rows: 1

   * - Fix tried
     - `reset_held_core`
     - Outcome
   * - the core's acknowledge synchronizer taken as busy after reset (first start one
       `clk` edge later)
     - 6 errors
     - Fault fixed, but a core reset up to 5 `clk` cycles after a reset of both now falls
       before the first transfer, and the register file has no baseline to report it against.
   * - a stale acknowledge, one sampled on or before the start edge, does not count as
       delivery, and the core stays fresh
     - 6 errors
     - Fault fixed, but the dropped request left the two sides out of step for many
       transfers, with loads of words that were changing.
   * - the register file's side of the status transfer cleared by `rst_n` in test mode
     - 8 errors
     - Fault fixed. The remaining errors are core resets that come before the register file
       has taken a status transfer since `hresetn`.

The released fix keeps the third and adds what the review of it found (design review,
section Status handshake ECO). In test mode either reset clears both sides of both
transfers, through two reset multiplexers (`u_hclk_handshake_reset_mux`,
`u_clk_handshake_reset_mux`) whose test input is `hresetn & rst_n`. A core-reset marker
(`core_reset_marker`), cleared with the `hclk` side, reports a reset of `rst_n` alone on
the next `hclk` edge once the register file has had one edge out of reset, and the
register file's baseline is dropped with it, so the fresh transfer does not report the
reset again. The configuration transfer loses nothing that the next transfer does not
send again, since the register file sends its whole configuration over and over. It is
changed all the same, because the review showed the mirror case on the status transfer
(a load of words while they change) and the configuration transfer has the same shape.
Functional mode is unchanged: each multiplexer passes its domain's own reset there.

The patch (`eco/status_handshake.patch`) is applied by make to a copy of `rtl/`, which stays
equal to the frozen RTL. The copy passes all 11 bench runs on the RTL and
`make status-handshake` (12 cases).

ECO on the routed database
--------------------------

make synthesizes the patched copy with the frozen settings (`flow/top/config.mk`). The
new netlist differs from the frozen one in 19 modules, since ABC maps the whole design
again, but only `bse_cfg_sync` and one register input in `bse_ahb_regs` differ in
function. `eco/cone_patch.py` finds them: it flattens both netlists, cuts them at every
register, clock gate, macro and port, simulates 2,048 random patterns through both, and
takes every register input whose patterns differ. Each is driven from an existing net
where the old netlist has one with the same patterns, and otherwise by a copy of the new
netlist's gate, resolved the same way back to existing nets::

   cone: old_cells 13184, new_cells 13342, endpoints 7418, changed_pins 14, copied_cells 9, new_registers 1, dead_old_cells 2

`eco/status_eco.tcl` then works on a copy of the strap ECO's database
(`build/top_eco/6_final.odb`): it adds the nine cells, moves the 14 register pins (the
clears of the 12 handshake registers and `baseline_valid`, and the input of
`STATUS.CORE_RESET`), sweeps the two gates left without a load, places the new cells at the
mean of their new nets' pins, legalizes them beside the locked old cells, and routes the
touched nets incrementally. The tie cell and the marker take the places of fill cells, and
the marker joins the `hclk` tree leaf of its neighbours.

.. list-table:: cells
   :header-rows: 1

   * - Cell
     - Master
     - Role
   * - `u_cfg_sync/eco_status_u_hclk_handshake_reset_mux_u_cell`
     - `sg13g2_mux2_1`
     - clear of the `hclk` side of both transfers, the marker and `baseline_valid`
   * - `u_cfg_sync/eco_status_u_clk_handshake_reset_mux_u_cell`
     - `sg13g2_mux2_1`
     - clear of the `clk` side of both transfers
   * - `u_cfg_sync/eco_status_237_`, `u_cfg_sync/eco_status_238_`
     - `sg13g2_nand2_1`, `sg13g2_inv_1`
     - `hresetn & rst_n`, the test input of both multiplexers
   * - `u_cfg_sync/core_reset_marker$_DFF_PN0_`, `u_cfg_sync/eco_status_282_`
     - `sg13g2_dfrbpq_1`, `sg13g2_tiehi`
     - the marker and its constant 1
   * - `u_cfg_sync/eco_status_176_`, `u_cfg_sync/eco_status_177_`
     - `sg13g2_nand3_1`, `sg13g2_o21ai_1`
     - the new `core_reset_seen`
   * - `u_ahb_regs/eco_status_1925_`
     - `sg13g2_nand2b_1`
     - the input of `STATUS.CORE_RESET`
   * - `u_ahb_regs/_1925_`, `u_cfg_sync/_230_` (removed)
     - `sg13g2_nand2b_1`, `sg13g2_nor3_1`
     - the old `core_reset_seen` and input of `STATUS.CORE_RESET`

The marker is a plain flop outside the scan chains, as the reset registers are. The chains
keep their order and length.

Routing
-------

The touched nets are 28: the nine new cells' outputs and 19 existing nets that gain or lose
a pin. Among the latter is `test_mode`, which gains both multiplexers' select and so is
routed again across the die, from its port to every reset multiplexer and lane. Its new
route read above 90% of the antenna limit at the select pins of 11 reset multiplexers (up
to 323.8 against 200 at `u_result_out/u_local_reset_mux/u_cell/S`), and two rounds put a
diode at each (10 and 1). Sign-off counts diodes and fill as neither added nor removed
cells::

   eco: 9 cells added, 14 register pins rewired
   eco: 2 cells swept
   eco: 28 nets rerouted: cfg_sync_rst_n clknet_5_25__leaf_hclk_registers net1197 net1215 ...
   eco: 2 cells removed: u_ahb_regs/_1925_ u_cfg_sync/_230_
   antenna diodes: 10 placed on 1 nets
   antenna diodes: 1 placed on 1 nets
   eco: 0 cells resized

The detailed router started from 141 shorts and spacing faults between the new routes and
old wires and cleared them by ripping up and rerouting neighbours, so sign-off counts 75
rerouted nets against the 21 that the patch derives (the 19 existing nets and the two
removed gates' outputs). Two other ways were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Way
     - Outcome
   * - incremental route of the touched nets (released)
     - clean, 75 nets rerouted
   * - the wires of nets that only gain a pin kept, the others rerouted
     - the detailed router's connectivity check failed (DRT-0206): the new pin of
       `u_ahb_regs/_0688_` was left unconnected
   * - every other routed net held as special wiring, with a copy of its segments, vias (as
       vias, and again as the rectangles of their layers) and patches, so that the routers
       treat it as fixed
     - the detailed router routed the touched nets down to 5 faults at held wires and then
       ended with a double free, in a Python and in a Tcl session alike

The third would have rerouted only the touched nets and the few held ones in the way. A
last measurement put back the start database's wires of the 52 moved neighbours whose pins
did not change, in a DEF of the routed ECO, and ran the detailed router's check on it: 29
shorts and spacing faults between the new routes (`test_mode`, `cfg_sync_rst_n`,
`u_cfg_sync/eco_status_177__Y` and others) and 11 of those neighbours. The other 41 could
have kept their wires, which would give about 32 rerouted nets, still above the 21 that the
patch derives. That step is not part of the flow. The count stays open in
`signoff/pending` as `bse_top_eco_status:goals:nets_rerouted`.

.. image:: eco_status_area.png
   :width: 600
   :alt: north band around the ECO's cells, new cells ringed in green

The north band from (4030, 1495) to (4180, 1640) um, with the nine new cells ringed
(`make status-picture`).

Sign-off
--------

The whole `signoff run` of `signoff/bse_top_eco_status.toml` on the working build of
commit `35039e5` (the lane signed off again first, since its GDS had been streamed anew).
That build named the two multiplexers by their RTL path, which commit `dcfb3e6` changed
(Release 1.4 run). A rerun of the logic and timing checks and the goals after the rename
gave the same figures::

   PASS  bench        15 of 15 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  gatesim      22 of 22 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  frozen       7 of 7 items passed, 130 s
   OPEN  goals        7 of 8 items passed
           fail nets_rerouted: 75 (at most 21) [open: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN bse_top_eco_status (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

Every other check passed, DRC with 0 markers and LVS among them.

.. list-table:: before and after
   :header-rows: 1

   * - Figure
     - Strap ECO (`bse_top_eco`, Release 1.3 run)
     - Status handshake ECO
   * - bench
     - 14 of 15, `reset_held_core` fails on the fault
     - 15 of 15, and on both netlists from every start
   * - mutants caught
     - not measured by the tool (26 of 30 and 19 of 20 without `reset_held_core`)
     - 26 of 30 (bar 26) and 19 of 20 in control logic (bar 14)
   * - coverage, lines and branches
     - not measured by the tool (99.317% and 99.202% without `reset_held_core`)
     - 99.330% and 99.229%
   * - worst setup, slow corner
     - +0.067228 ns
     - +0.068923 ns
   * - worst hold, fast corner
     - +0.046067 ns
     - +0.046177 ns
   * - power, slow corner
     - 91.41 mW
     - 91.41 mW
   * - static drop, slow corner
     - 0.099% (VSS)
     - 0.099% (VSS)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 9, 2, 0, 0 (goals 9, 2, 0, 0)
   * - nets rerouted
     - 2 (VDD, VSS)
     - 75 (goal 21, open)

The mutants that survive are 3, 12, 17 and 31 of the draw over all modules, as in the frozen
design without `reset_held_core`, and control mutant 100 (`u_lane3.u_peak.merge` never
reset). Mutant 17 (`u_cfg_sync.u_status_acknowledge_sync.stage1` never reset) stands in
the synchronizer that the ECO moves to the handshake clear, and survives for the reason the
top mutants record gives: the stage takes the acknowledge on the first edge and only
delays it by one edge.

The frozen table keeps ports, pins, pin order, outline, clock tree and placement against
the strap ECO's database. Its three exceptions are the marker, which the clock tree
gains, and the two removed gates, which placement counts. Nothing else changed.

Not run here: the hand-off views, flat timing, the strict antenna deck and the drops fed
at the strap ends on this database, which the Release 1.4 run makes from a clean clone.
