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
   * - `u_cfg_sync/u_hclk_handshake_reset_mux/u_cell`
     - `sg13g2_mux2_1`
     - clear of the `hclk` side of both transfers, the marker and `baseline_valid`
   * - `u_cfg_sync/u_clk_handshake_reset_mux/u_cell`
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
