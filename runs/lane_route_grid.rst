Lane global route: grid walls and the bus bands
===============================================

The congestion report of the failed global route (see the record of congestion at the
SRAM column) puts 28,000 of its 30,500 overflowing edges at zero capacity, and they
are not confined to the south-west. The vertical ones lie in every row of the lane,
also north of the SRAM column, where there is no macro:

::

   overflow H 9267 V 21210 ; on edges of no capacity H 8311 V 20711
    y     x = 0     100     200   ...   1100    1200
   1300    0/106   0/96   13/98  ...   0/109   0/32
   1100    7/176   3/208  10/214 ...   0/193   0/72
    100  440/388 255/253 203/183 ...   0/22    0/3

The grid was the cause. Each Metal5 strap lies on a rail of its own net, and the
connection from Metal1 to Metal5 put one via stack along the whole overlap, for
example `via2_3_1235040_220_1_3012` of 1,234.8 x 0.29 um, on Metal2, Metal3 and
Metal4 under every strap. These stacks are walls across every vertical track, 68 of
them, so a vertical route could not cross a strap at all. The same walls cut the west
strip into pieces of 37.8 um. The connection now has at most four cuts
(`add_pdn_connect -max_columns 4`), one short stack for each overlap, and the rails
still reach TopMetal1 at every crossing. Moving the straps off the rails was tried
first. The TopMetal1 stacks of the rails beside them then failed, and `pdngen`
stopped with PDN-0179 on 55 channels.

The bus logic is now placed by script ahead of global placement (see "Bus logic
placement" in "Lane port budgets and floorplan"). The 215 west input buffers stand in
the strip at their pins' rows, and the 150 sum-bus and 65 result-chain station
registers stand east of the column at their pins' rows. Hard blockages close the
strips to every other cell, and soft blockages cover the channel mouths. Fences were
tried first. The placer took every fixed cell of the lane as lying inside the small
region, reported a negative utilization and diverged (GPL-0305). Without fences the
placer put the station registers at the west end of the first channel.

With both changes the overflow fell to 5,505, all over the window SRAMs, and the
guide of a sum-bus bit showed why:

::

   net125  input125 (6.24, 154.98) -> u_capture.sout_data[108] (878.88, 154.98)
   7200 252000 14400 266400 Metal4
   7200 259200 136800 266400 Metal3
   129600 266400 928800 273600 Metal5

The bit left its band and crossed the SRAM on Metal3, which the SRAM blocks. The
global router counts Metal5 over each SRAM as blocked when Metal5 is its top layer,
although the SRAM abstract has no Metal5 shape. Metal5 had 327,469 tracks of resource
before derating, less than Metal3, and 361,175 with every strap removed. With
TopMetal1 as the router's top layer it has 460,357. The route stage therefore gives the
global router Metal2 to TopMetal1 with TopMetal1 at zero capacity, and sets Metal2 to
Metal5 again before detailed routing. No guide uses TopMetal1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Grid and placement
     - Router's top layer
   * - Metal2 / Metal4 resource after derating
     - 73,912 / 183,384
     - 99,331 / 245,092
     - 99,331 / 245,092
   * - Metal5 resource after derating
     - 267,155
     - 267,155
     - 372,564
   * - total overflow
     - 33,110
     - 5,505
     - 0
   * - global-route wire length (um)
     - 2,831,227
     - 1,683,993
     - 1,390,363
   * - placed WNS (ns)
     - +1.37
     - +0.91
     - +0.69
   * - setup / hold after the tree (ns)
     - +0.72 / +0.09
     - +0.38 / +0.09
     - +0.13 / +0.08
   * - setup / hold at global route, after repair (ns)
     - not reached
     - not reached
     - +0.18 / +0.04

The lane was synthesized again before the last trial, after changes to the RTL of the
result station, the bit sums and the window buffer, so its timing figures belong to
that netlist. Placed WNS fell because the west port buffers now drive the whole 800 um
of Metal5 to the station. The worst placed path runs from `rin_valid` through the
result queue control to `u_result_station.queue_tail`. Figures are at the slow corner
with 5% OCV and estimated parasitics. Every global route ran with 50 extra iterations.

Routed lane
-----------

Detailed routing on 6 threads ended with no violation after two passes, 759 markers
after the first iteration, and one diode round left no antenna violation. The whole
route stage took 9 minutes. Extraction of the routed lane then read setup +0.123 ns,
hold +0.022 ns, 4 slew, 4 capacitance and 3 fanout violations, so the ECO round ran.
Two faults of the ECO stage were met on its first use and fixed. The fanout count of
OpenSTA crashed once `extract_parasitics` had run in the session (signal 11 in
`CheckFanouts::check`), so it is now read from `report_check_types`. The detailed
router then stopped on non-orthogonal wires left by the extraction (DRT-1010 on 17
nets), so extraction now runs in a session of its own. The round resized or added 22
cells, rerouted 46 nets and routed clean:

::

   eco check: setup 0.123 ns, hold 0.022 ns, slew 4, capacitance 4, fanout 3
   eco: 22 cells added or resized
   eco check: setup 0.008 ns, hold 0.051 ns, slew 0, capacitance 3, fanout 2

.. list-table::
   :header-rows: 1

   * - Check of the final lane
     - Result
   * - routing (1,092,604 um of signal wire), antenna, LVS, macros, grid, placement, clocks
     - pass
   * - static drop
     - 1.42% (17.0 mV), against the lane's share of 1.5%
   * - DRC (main and extra rules, density not checked)
     - no marker
   * - power, sustained workload
     - 26.5 mW
   * - setup, func, slow corner
     - -0.042 ns, `u_addr_gen.sub_cycle[1]` to `u_addr_gen.front_step[1]`, 1 of 5,124 endpoints
   * - capacitance
     - 4 pins over 300 fF, worst `_21430_/X` 322.7 fF
   * - fanout
     - 16 of 8 at the roots of the gated trees of `u_capture` and `u_result_station`
   * - scan shift, all four chains (608, 608, 608 and 607 flops)
     - 1,025 bits, no mismatch
   * - register insertion delay and skew, slow / fast corner
     - 1.373 to 1.839 ns, 0.466 ns / 0.605 to 0.803 ns, 0.198 ns
   * - worst clock-tree slew, slow corner
     - 0.121 ns at `clkbuf_0_u_capture.beat_clk/X`

The setup miss comes from the scale of the extracted parasitics. The ECO stage scaled
them by 1.11 for the slow corner, and sign-off scales by 1.12, so the round stopped at
+0.008 ns in its own reading. Both the ECO stage and the views now use 1.12 and 0.88,
which has not been run yet. The capacitance misses are the rotator's word-select muxes
(`sg13g2_mux2_1`) in the first channel, whose `u_rotator.sum_i` registers the placer put
830 um north, above the SRAM column. The two fanout misses are the roots of the gated
station trees, where the tree builder hung 16 leaf buffers on one buffer.
