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
mean of their new nets' pins and legalizes them beside the locked old cells. The tie cell
and the marker take the places of fill cells, and the marker joins the `hclk` tree leaf of
its neighbours. The routing is described below (`eco/status_eco.sh` runs the steps).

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

The patch changes the pins of 30 nets: 19 existing nets gain or lose a pin, the nine new
cells drive nine new nets, and the two removed gates' outputs go. Those are the nets that
the ECO may route, and the goal `nets_rerouted` is 30: sign-off counts a net that only one
of the two layouts has, as the two removed nets show. (The first derivation gave 21 and left
out the nine new nets; the count is corrected here, with the same derivation for the other
21.) Among the existing nets is `test_mode`, which gains both multiplexers' select and is
routed again across the die, from its port to every reset multiplexer and lane.

The first released route (Release 1.4 run, commit `dcfb3e6`) was an incremental route of
the changed nets. The detailed router started from 141 shorts and spacing faults between the
new routes and old wires and cleared them by ripping up and rerouting neighbours, so sign-off
counted 75 rerouted nets. The ECO now routes the changed nets with every other net held:

1. Pin access. A new cell must not sit where a kept Metal2 wire covers one of its pins. The
   edit step reads every kept Metal2 segment and via pad, and takes a pin as reachable when a
   Via1 of either orientation fits on it 0.26 um clear of them and its Metal2 can leave
   0.6 um up or down. A cell with an unreachable pin gets a locked stand-in of its own master
   on that spot and is legalized again from its first location. Two cells moved so:
   `u_ahb_regs/eco_status_1925_` (pin `A_N`, then `Y`) to (4110.72, 1617.84) and
   `u_cfg_sync/eco_status_176_` (pin `A`) to (4093.92, 1572.48). These were the two pins
   where a first held route stopped with shorts against kept wires.
2. Held route (`eco/held_route.py`, in a session of its own from the edited DEF, as an
   OpenROAD session on the database itself ended in a double free). Pin access is computed
   while every net is still a plain net, so that the pins of kept nets get the access points
   that their kept wires use. (Computed after the hold, it gave `test_mode` a new access
   point at `u_reset_sync/g_consumer_mux[1].u_consumer_mux/u_cell/S` that left a spacing
   fault against the kept `u_reset_sync/result_out_distribution`.) Then each of the 18,502
   routed nets that the ECO keeps becomes special wiring with the same 123,210 vias, its
   segments and 26,999 patches, the global router's guides of the 19 existing changed nets
   are widened by the gcells of their old wires, and the detailed router routes the 28 nets
   with a wire. It must end with no violation (130 at the first pass of round 0, none after
   the third).
3. Antenna rounds. The routed nets read seven select pins of reset multiplexers on
   `test_mode` above 90% of the antenna limit (up to 341.31 against 200 at
   `u_sum_in/u_local_reset_mux/u_cell/S`). The next round starts again from the same
   database with a diode at each of the seven pins, placed and checked for pin access with
   the new cells, and its route reads no pin above 90%. Sign-off counts diodes and fill as
   neither added nor removed cells.
4. Splice (`eco/status_splice.py`). The routed wires of the 28 nets are copied into the
   edited database opcode by opcode, and the step stops unless each copy has the same
   segments, vias and patches as its source, the other nets' wires are unchanged, and no
   pin of any routed net reads above 90% of an antenna limit.

::

   eco: 9 cells added, 14 register pins rewired
   eco: 2 cells swept
   eco: 187094 kept Metal2 shapes
   eco: 2 placement rounds for pin access, 4 spots passed over
   eco: 28 nets to route: cfg_sync_rst_n clknet_5_25__leaf_hclk_registers net1197 ...
   eco: 2 cells removed: u_ahb_regs/_1925_ u_cfg_sync/_230_
   eco: 7 antenna diodes
   held_route: 18502 nets held as special wiring, 123210 vias, 26999 patches
   held_route: guides of 19 nets widened by their old wires
   held_route: routed with no violation
   held_route: 0 pins near an antenna limit
   status_splice: 28 nets copied with their shapes unchanged

Each round's held route took about 9 minutes on 8 threads in the Release 1.4 run, 4 of them
in pin access, which runs on one thread. The
checks that these steps make were seen to fail: a copy of the held route with six router
passes, run on the edit without the pin-access placement, stopped with 3 violations left
(shorts at the two new pins against the kept `u_ahb_regs/_0907_` and `net2690`), the
splice stopped on the round-0 route, which has seven pins above 90% of the antenna limit,
and a copy of the splice that leaves the patches out stopped with
`net cfg_sync_rst_n: copied shapes differ from the routed ones`.

.. list-table:: ways tried
   :header-rows: 1

   * - Way
     - Outcome
   * - incremental route of the changed nets (first release)
     - clean, 75 nets rerouted
   * - the wires of nets that only gain a pin kept, the others rerouted
     - the detailed router's connectivity check failed (DRT-0206): the new pin of
       `u_ahb_regs/_0688_` was left unconnected
   * - every other routed net held as special wiring, in a session on the database
     - 5 faults left at held wires, then a double free, in a Python and in a Tcl session alike
   * - the same from the DEF, pin access after the hold
     - 5 faults left: the two new pins under kept Metal2 and the `test_mode` access above
   * - the same with pin access before the hold, the new cells placed for pin access, and
       antenna rounds (released)
     - clean, 30 nets rerouted, which the goal allows

.. image:: eco_status_area.png
   :width: 600
   :alt: north band around the ECO's cells, new cells ringed in green

The north band from (4030, 1495) to (4180, 1640) um, with the nine new cells ringed
(`make status-picture`).

Sign-off
--------

The whole `signoff run` of `signoff/bse_top_eco_status.toml` in the Release 1.4 run (clean
clone of commit `ea91559`), and its `--release` run beside it in a run folder of its own::

   PASS  bench        15 of 15 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  frozen       7 of 7 items passed, 146 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  lvs          10 of 10 items passed, 595 s
   PASS  gatesim      22 of 22 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bse_top_eco_status: 32 passed; not applicable: rebuilt, faults

The `--release` run ended in SIGNOFF PASS with the same 32 checks. Every other check passed,
DRC with 0 markers among them. Before that, the working build of the same commit ran the
frozen table, goals, DRC, LVS, antennas, parasitics and slack with `--only`, which passed
with `nets_rerouted` 30 and the same setup and hold. The ECO's databases in the clean clone
are byte-equal to the working build's.

.. list-table:: before and after
   :header-rows: 1

   * - Figure
     - Strap ECO (`bse_top_eco`, Release 1.3 run)
     - Status handshake ECO (Release 1.4 run, `ea91559`)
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
     - +0.068766 ns
   * - worst hold, fast corner
     - +0.046067 ns
     - +0.046067 ns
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
     - 30 (goal 30)

The mutants that survive are 3, 12, 17 and 31 of the draw over all modules, as in the frozen
design without `reset_held_core`, and control mutant 100 (`u_lane3.u_peak.merge` never
reset). Mutant 17 (`u_cfg_sync.u_status_acknowledge_sync.stage1` never reset) stands in
the synchronizer that the ECO moves to the handshake clear, and survives for the reason the
top mutants record gives: the stage takes the acknowledge on the first edge and only
delays it by one edge.

The frozen table keeps ports, pins, pin order, outline, clock tree and placement against
the strap ECO's database. Its three exceptions are the marker, which the clock tree
gains, and the two removed gates, which placement counts. Nothing else changed.

The hand-off views, flat timing, the strict antenna deck and the drops fed at the strap ends
on this database are in the Release 1.4 run.
