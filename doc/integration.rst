Integration notes
=================

Sembabule-BSE is delivered as a hard macro, `bse_top`, that contains four placed and
routed `bse_lane` partitions. The chip instantiates `bse_top` once, between the
correlator bank on its west side and the navigation processor on its east side, with
the AHB-Lite fabric reaching it from the north.

Hand-off views
--------------

`make handoff` writes every view under `build/handoff/`. None of them is kept in the
repository, because each is rebuilt from the committed sources. Each level's Liberty
view is written in a session with that corner alone, from an SDC without a driving cell
on the clock port.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - `bse_top.gds`, `bse_lane.gds`
   * - abstract
     - `bse_top.lef`, `bse_lane.lef`
   * - timing
     - `bse_top_<corner>.lib`, `bse_lane_<corner>.lib`, one file for each of the slow, typical and fast corners
   * - netlist
     - `bse_top.v`, `bse_lane.v`
   * - parasitics
     - `bse_top_<corner>.spef`, `bse_lane_<corner>.spef`
   * - constraints
     - `bse_top.func.sdc` and `bse_top.shift.sdc` (each reads `bse_top.common.sdc`), `bse_lane.func.sdc`, `bse_lane.shift.sdc`
   * - port budgets
     - the lane budgets (Lane port budgets) and the top's, as in the SDC

Clocks and resets
-----------------

`clk` is the correlator's 102.3 MHz clock, shared with the correlator bank, so the sum
stream is synchronous to it. `hclk` is the fabric's clock. The two are asynchronous
and the block contains every synchronizer that it needs.

`rst_n` may be asserted at any time and is synchronized inside. `hresetn` must be
released synchronously to `hclk`, as AHB-Lite defines it. Each reset must be held low
for at least 100 ns with both clocks running.

Address map
-----------

The block decodes `haddr[11:0]`, so the fabric gives it a 4 KB region. Registers are
listed in the Sembabule-BSE interface document.

Software sequence
-----------------

1. Write `NORM`, `WINDOW`, `BIN_COUNT`, `BIN_START` and `BIN_STEP`.
2. Write `CTRL` with `ENABLE` and `BIN_COMMIT` set.
3. Wait for `STATUS.ENABLED`.
4. After each window, read `STATUS` for `LAST_WINDOW` and the flags, then
   `TOP_POWER` and `TOP_INFO`. A changed `LAST_WINDOW` between the first and the last
   read means that the list was replaced during the reads.

To change the bin set, write the three `BIN_*` registers and then `CTRL` with
`BIN_COMMIT` set. The new set applies from the window that is searched after the
next window closes.

Test
----

`test_mode` and `scan_en` must be 0 in functional operation. In test, `test_mode` 1
lets `rst_n` reach the core registers directly. Scan chains 0 to 3 are the top's own
(0 to 2 in `clk`, 3 in `hclk`), and chains `4 + 4k` to `7 + 4k` are in lane `k`.
