Top placement: placement density and the lane's views
=====================================================

The worst paths of the placed top ran through long wires inside its own regions. In
`u_result_out` a NAND3 drove 79 fF (about 800 um of wire) in the eight-strongest
insertion, and in `u_sum_in` the window timer reached the sixteen normalizers through
1.8 ns of fan-out. At a placement density of 0.60 the placer spreads each region to
the same fill, so the logic of the east column covered its whole height of 1.5 mm.

Fix
---

Global placement runs at a density of 0.80. Each module then stays near its pins and
leaves the rest of its region free, and the regions keep their 52% size. A second
change moved the core-side configuration registers of `u_cfg_sync` (`cfg_*`) from the
register region to the west end of the band, since they feed only `u_sum_in` and the
normalizer reads them in the same cycle.

The last run used the lane's own abstract (1240 x 1488 um, Liberty at three corners)
from `build/lane/abstract`, through `make top-place` from synthesis on. Its hold figure
is with ideal clocks at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane views
     - Density
     - WNS before repair (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - before
     - provisional
     - 0.60
     - -7.435
     - -0.556
     - -19.153
     - not run
   * - density
     - provisional
     - 0.80
     - -2.824
     - +0.162
     - 0.000
     - not run
   * - configuration registers moved
     - provisional
     - 0.80
     - -1.058
     - +0.114
     - 0.000
     - not run
   * - lane views
     - lane abstract
     - 0.80
     - -0.606
     - +0.199
     - 0.000
     - +0.072

The worst path at the end is the sum bus into lane 0::

   Startpoint: u_sum_in/gain[14]$_DFF_PN0_
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
                                     8.704   data arrival time
                                     0.199   slack (MET)

The configuration fan-out reaches lane 3 at 2.58 ns (slack +5.90 ns), and the
crossings use at most 1.68 ns of their 9.775 ns bound. `scripts/check_bus_plan.tcl`
passed on this database (2,761 items, longest channel wire 21.36 um between pin
centres), and `signoff run --early` on it gave lock, sdc, constrained and exceptions
as PASS.

Open
----

* The lane's views carry a clock insertion delay (`max_clock_tree_path`) of 4.95 ns at
  the slow corner. With ideal clocks the timer shifts every lane port by it, so that
  lane 3's `rout_valid` leaves at -3.78 ns and the setup of `sin_data` is -0.43 ns.
  Every top figure through a lane pin is therefore an estimate until the clock tree
  balances the top's registers against that insertion. Hold into the lanes will need
  the same balance, since a lane captures about 5 ns after the top launches.
* The sum bus reaches lane 0 at 8.70 ns, against the lane's input delay of 5.0 ns, so
  the normalizer segment breaks the lane's budget while the top path passes on the
  current views.
* 643 repeaters were still placed over lanes before legalization moved them to the
  nearest region. The clock tree will meet the same problem.
* The ties on lane inputs join one region each, so a tie that drives both lane 0's
  result input and lane identifiers runs across the band.
* Not run: clock tree, hold repair, global routing (overflow), DRC, IR drop, the
  shift mode at placement, and the TopMetal2 spacing check.
