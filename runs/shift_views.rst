Shift views run
===============

Chip integration times scan shift as well as the functional mode, so the top now hands off
an early and a late Liberty view for shift mode at each corner
(`bse_top_shift_<corner>_early.lib` and `bse_top_shift_<corner>_late.lib`, libraries named
`bse_top_shift_<corner>_<view>`). `scripts/timing_views.tcl` writes them from flat timing of
both levels with the shift constraints (both clocks at 40 ns, `test_mode` and `scan_en` at 1)
and sign-off's 5% derates, one session a mode and corner. `make readback-ports` judges both
modes against flat timing port by port with the 10 ps bar, each mode in a folder of its own.

The run used Release 2.1's sign-off netlists and parasitics of both levels (commit
`e8caf30`) and a copy of its hand-off folder, with the views written to a folder of their
own. Each views session took 350 to 365 s at two threads, and the read-back of both modes
199 s.

::

   PASS timing views shift slow: 332 ports, 19 without an arc, 351 s
   PASS timing views shift typ: 332 ports, 19 without an arc, 356 s
   PASS timing views shift fast: 332 ports, 19 without an arc, 360 s
   PASS top Liberty against flat
   PASS top shift Liberty against flat

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Largest optimism
     - Largest pessimism
   * - func
     - slow
     - 3 ps, `scan_in[1]` hold
     - 38 ps, `scan_in[1]` setup
   * - func
     - typical
     - 0 ps
     - 30 ps, `scan_in[1]` setup
   * - func
     - fast
     - none (-1 ps)
     - 26 ps, `scan_in[1]` setup
   * - shift
     - slow
     - 3 ps, `scan_in[1]` hold
     - 38 ps, `scan_in[1]` setup
   * - shift
     - typical
     - 0 ps
     - 30 ps, `scan_in[1]` setup
   * - shift
     - fast
     - none (-1 ps)
     - 26 ps, `scan_in[1]` setup

Each corner has 330 ports in both modes, of which 19 are untimed on both sides. The func
views and their read-back table are byte-equal to Release 2.1's. The shift views differ from
the func views only at `rst_n`: in test mode the reset reaches the clock-gate enables of
`u_sum_in`, so its worst check is a setup arc (5.755 ns at the slow corner) instead of the
recovery arc of func mode (-1.736 ns). Every other arc lies within 0.2 ps of the func view,
because the kit's scan flops check D whatever SCE is, and the clock insertion is the same in
both modes.

Two inputs were made wrong on purpose to see the shift check fail. The shift read-back given
the func views stopped on the library name (`FAIL library bse_top_slow_late is not a shift
view`). The func views renamed as shift views failed at `rst_n` setup, optimistic by 7.491 ns
(slow), 4.448 ns (typical) and 2.740 ns (fast).

What the shift views leave out
------------------------------

- The two reset paths that cross clocks, `rst_n` to the `hclk`-side clears through
  `u_cfg_sync.u_hclk_handshake_reset_mux` and `hresetn` to the `clk`-side clears through
  `u_clk_handshake_reset_mux`. The shift constraints bound them by a maximum delay from the
  port (9.775 ns and 40 ns), because the tester pulses the resets with the clocks held. A
  Liberty arc is a check against one clock pin and cannot carry that, so `make flat-timing`
  alone covers them. At the slow corner they took 3.07 and 2.30 ns (slack 6.37 and
  20.02 ns) in a scratch session with the shift constraints; the fast corner was not timed.
- The 19 ports without an arc in func mode have none in shift mode either (`scan_en`,
  `test_mode`, `htrans[0]` and `hwdata[31:16]`).

Not checked: the read-back's link and supply checks still read the func views alone, and the
shift views' supply pins are read only by the port read-back. `make handoff` itself was not
run here; its copy loop was run by hand into the copied hand-off folder. The views are judged
at the read-back's one driver and load.
