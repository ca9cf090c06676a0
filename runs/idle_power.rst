Idle power run
==============

The engine searches a 120-ms window in about 1.6 ms at `BIN_COUNT` 32 and then waits for
the next one, so it is idle about 98.7% of the time. Until this run only the power of the
sustained workload had been measured. This run measures the idle power of Release 1.4's
final netlists, the lane (`build/lane`) and the released top (`build/top_eco_status`),
with sign-off's own power check.

Workload and configurations
---------------------------

The workload is the bench run `idle` (`+test=idle +seed=12`, section Idle stretch of the
bench cases). It searches one window at the full bin count, then sends the next window's
milliseconds 102,300 cycles apart, with one `STATUS` read after each. The power window runs
from 2,017,000 to 4,017,000 ns, two whole milliseconds that start 40,000 cycles after the
latest end of the search that the model allows, so no search runs in it.

Each level has a configuration of its own that includes its sign-off configuration and
sets the workload and the window, run with `--only` and a run folder of its own:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
   * - `signoff/bse_lane_idle.toml`
     - `--only power,lvs`, at the slow corner and with `-D power_corner=typ_1p20V_25C`
   * - `signoff/bse_top_eco_status_idle.toml`
     - `--only power`, with `-D lane_report` naming the lane's idle run of the same corner

The top's runs counted each lane at the lane's idle power of the same corner::

   PASS  power        4 of 4 items passed, 74 s
           note: activity is counted from 2.017e+06 to 4.017e+06 ns of the run's 5.02701e+06
           note: each bse_lane counts with the 11.08 mW of its own run
   figures: power_mw=50.255

Window average
--------------

The average over a 120-ms window at `BIN_COUNT` 32 follows the specification (section
Power): the sustained workload's energy per cell-bin times the 4,096 cell-bins of a
window's search, plus the idle power over the rest of the window. The whole design's
sustained workload run (1,152 cell-bins) took 67,854 nJ at the slow corner and 84,101 nJ at
the typical, so a cell-bin costs 58.9 nJ and 73.0 nJ, and a window's search 241 uJ and
299 uJ.

Before: Release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - slow corner
     - typical corner
   * - whole design, busy (sustained workload)
     - 91.41 mW
     - 113.30 mW
   * - whole design, idle
     - 50.26 mW (55% of busy)
     - 62.40 mW (55% of busy)
   * - whole design, window average at `BIN_COUNT` 32
     - 51.59 mW
     - 64.06 mW
   * - lane, busy
     - 21.32 mW
     - 26.43 mW
   * - lane, idle
     - 11.08 mW
     - 13.76 mW
   * - lane idle: clock, sequential, combinational, macro, leakage
     - 5.96, 4.80, 0.01, 0.31, 0.03 mW
     - 7.51, 5.99, 0.00, 0.26, 0.01 mW
   * - top's own cells idle: clock, sequential, combinational, leakage
     - 4.14, 1.79, 0.02, 0.02 mW
     - 5.13, 2.22, 0.01, 0.01 mW

Idle power is 55% of busy power, well above 15%, so the RTL is open for the cuts that
follow. Over the whole design at the slow corner, clock power (the trees and the
registers' clock pins) is 28.0 mW (56%), sequential 21.0 mW (42%), and the SRAMs 1.2 mW
(2.4%): the SRAMs are already deselected between accesses.

Largest idle consumers
----------------------

`power/instances.tsv` of the slow-corner runs, grouped by the first level of the
instance name (the lane's clock-tree buffers have no unit):

.. list-table::
   :header-rows: 1

   * - Unit
     - idle, one lane
     - share of the whole design
   * - lane clock-tree buffers
     - 5.93 mW
     - 47.2%
   * - `u_combiner`
     - 2.24 mW
     - 17.8%
   * - `u_peak`
     - 0.76 mW
     - 6.1%
   * - `u_bit_sum`
     - 0.58 mW
     - 4.6%
   * - `u_result_station`
     - 0.45 mW
     - 3.5%
   * - `u_rotator`
     - 0.44 mW
     - 3.5%
   * - `u_addr_gen`
     - 0.43 mW
     - 3.4%
   * - `u_buffer`, `u_capture`
     - 0.17, 0.05 mW
     - 1.3%, 0.4%

The top's own cells are 5.95 mW (11.8%). Its clock-tree buffers outside the units take
3.74 mW: the west column's tree 1.06, the repeaters that the flow put on the clock trunks
0.83 (0.57 of them on the lane trunk and the root), the north band 0.54, the east column
0.51, the hclk trees 0.49 and the lane trunk's own buffers 0.23. Its flops take 1.79 mW
(`u_sum_in` 0.86, `u_cfg_sync` 0.36, `u_result_out` 0.33, `u_ahb_regs` 0.19,
`u_reset_sync` 0.05).

The cause is the search pipeline of each lane: its registers and the tree that clocks them
run every cycle while no window is searched. The lane's fine clock gates cover only the
bit-sum delay line, the combiner's fetch and term registers and the capture's held half.

Not run
-------

The runs judged power alone (and LVS of the lane, which the top needs to count a lane's
run). Glitch power is left out, as sign-off notes, because the activity comes from a run
without cell delays.
