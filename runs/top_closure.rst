Top closure runs
================

These runs took the top from the Top sign-off run to the release build. They start from
lane views whose LEF carries antenna areas and whose Liberty is extracted as sign-off
extracts, with the tree stage balancing the port registers and the ECO timing its result
one mode and one corner a session.

Route with the lane LEF's antenna areas
---------------------------------------

With the diode beside every lane input gone, the router's checker found 12 nets over the
rule after detailed routing (ratios up to 507 against 200), all of them the top's own long
nets and two lane inputs behind wire buffers. The post-route rounds called
`repair_antennas`, which legalizes its diodes itself, and a diode joins no region::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  ANTENNA_52
   [ERROR DPL-0036] Detailed placement failed.

The rounds now place a diode at each gate pin that `check_antennas` marks, let it join the
nearest region, and reroute the net. A first version of that left the 12 nets as they
were, because the check reads only routed wires and the new diodes had none; each net with
a new diode is now rerouted through the incremental global route.

The strict antenna check (`make top-antenna-strict`) on that layout found 266 markers,
among them the lanes' scan outputs into the top's hold buffers at ratios up to 1161. A lane
output's driver joins the pin only on the pin's own layer, and the router's checker counts
the diffusion that the LEF gives the pin on every layer. A LEF with a LAYER on each
`ANTENNADIFFAREA` gave the same count on the routed DEF (0 nets against 0), so a diode now
stands beside each top gate that a lane output drives (83).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off run
     - Lane LEF areas, repair rounds
     - Lane output diodes too
   * - diodes at lane pins
     - 582
     - 0
     - 83
   * - diodes after detailed route
     - 0
     - 13 placed, not routed
     - 18 and 1 in two rounds
   * - router's checker, nets over
     - 0
     - 12
     - 0
   * - strict deck, markers (four lanes counted)
     - 94
     - 332 (worst 1161)
     - 94 (worst 203.81)

The markers that remain lie within 2% of the limit, where the router's checker reads the
same nets under it: two nets inside each lane (a window SRAM's data input, 203.81, and a
scan input, 200.65) and one at the top (a hold cell on a `sum_data` input, 202.85).

ECO timed as sign-off times
---------------------------

The first ECO on this route read its own routed database, with sign-off's extraction, at
setup -0.005 ns and hold -0.072 ns, and after 21 cells its check read func setup +0.179 ns
at the slow corner and hold +0.049 ns at the fast one. Sign-off's timing of the same
layout read the same setup figure at the 20 worst endpoints to 0.0 ps, and hold up to 35 ps
apart. The ECO had written its fast SPEF at 0.79 of the extracted capacitance instead of
0.88, because adjust_rc scales the extracted values and not the last adjusted ones, and
the old ECO had done the same. With each corner's factor given as it is, the fast SPEFs
match.

Sign-off's electrical check then failed on three pins that the ECO's check had not
counted::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_sum_in/wire3880/X 442.9 fF (at most 300),
     u_reset_sync/g_consumer_mux[3].u_consumer_mux/u_cell/X 340.6 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_sum_in/u_local_reset/rst_n$_DFF_PN0_/RESET_B 2.835 ns

The check after each round now counts slew, capacitance and fanout misses, and a miss
starts the second round. The second round mended `wire3880` and left the reset mux in
front of lane 0 at 341 fF, which `repair_design` counted as repaired, so each driver that
the timer still reports over its limit now gets a buffer for all of its loads.

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own check)
     - Before the ECO
     - Round 1
     - Round 2
   * - func setup, slow (ns)
     - -0.005
     - +0.179
     - +0.179
   * - hold, fast (ns)
     - -0.072
     - +0.049
     - +0.049
   * - electrical misses, slow
     - 3 (slew 0, capacitance 2, fanout 1 with both corners)
     - 5
     - 1
   * - port registers, clk, earliest against the mean (ns)
     - 0.08
     - not read
     - not read

The tree stage put one delay cell in front of the gate of `u_cfg_sync/held_fresh`, which
sat 0.306 ns ahead of the clk port registers' mean, and the routed layout left the
earliest port register 0.08 ns ahead, so the ECO inserted none.
