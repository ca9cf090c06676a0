Lane sign-off
=============

The routed lane's first whole sign-off run (the Lane route grid run) failed on one setup
path, four capacitance misses and two fanout misses. This run fixed all three, and the
lane then passed a whole `signoff run`.

Fanout at the gated station trees
---------------------------------

The tree builder ended the H-trees of the two gated station clocks (`u_capture.beat_clk`,
150 sinks, and `u_result_station.station_clk`, 64 sinks) with a root buffer of 16 loads,
against the Liberty limit of 8 that sign-off applies to clocks too::

   fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_capture.beat_clk/X 16 (at most 8)

After the tree, each clock net with more than 8 loads is now split by bisection into
groups of at most 8, each behind one `sg13g2_buf_8` at its centroid, so that every sink
of the net sees one more stage::

   clock net clknet_0_u_result_station.station_clk: 16 loads split into 2 groups
   clock net clknet_0_u_capture.beat_clk: 16 loads split into 2 groups

Capacitance on wires over the SRAM
----------------------------------

Four rotator word selects in the first channel drive the rotator's sum registers about
830 um north, and the read enable of the address generator has loads 730 um apart. The
ECO's `repair_design` found them but could not buffer them, because the wires cross a
window SRAM, which has no rows. With extraction scaled by 1.12 as sign-off scales it::

   Pin _21403_/X ^ (corner slow)   max capacitance 0.30   capacitance 0.36   (VIOLATED)

The ECO now resizes each driver over its limit on the extracted wires before its repair,
and repairs with a 20% margin::

   eco: _21403_/X driver resized from sg13g2_mux2_1 to sg13g2_mux2_2
   eco: u_addr_gen.read_enable$_DFF_PN0_/Q driver resized from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup (ns)
     - Hold (ns)
     - Slew
     - Capacitance
     - Fanout
   * - before, extracted (Lane route grid run)
     - +0.062
     - +0.020
     - 4
     - 5
     - 3
   * - split roots, after the round
     - +0.163
     - +0.041
     - 0
     - 5
     - 0
   * - with the 20% margin
     - +0.162
     - +0.041
     - 0
     - 3
     - 0
   * - with the resized drivers
     - +0.162
     - +0.041
     - 0
     - 0
     - 0

Sign-off
--------

The whole run then passed::

   SIGNOFF PASS bse_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow / typ / fast
     - +0.490 / +2.037 / +2.917 ns
   * - hold, func, slow / typ / fast
     - +0.194 / +0.122 / +0.051 ns
   * - power on the sustained workload, typical
     - 26.44 mW (clock 8.63 mW, SRAMs 7.17 mW)
   * - static IR drop
     - 1.417% (17.0 mV), limit 1.5%
   * - DRC, router violations
     - 0, 0
   * - placed cells, cell area
     - 19,687, 333,623 um2 (57.6% with the SRAMs)
   * - coverage, lines and branches
     - 98.9%, 98.7%
   * - mutants, all and control
     - 27 of 30, 18 of 20

The figures are in `runs/signoff.csv`, written by the run with `--record`.
