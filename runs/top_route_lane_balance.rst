Top route with balanced lane clocks (failed)
============================================

The first top run on the lane views with antenna areas in their LEF also balanced the
lanes' clock pins in the tree stage. The top's tree reaches the middle lanes about 0.6 ns
before the outer ones (the Clock report correlation run), and delay cells in front of the
clock pins of lanes 1 and 2 brought all four within 0.06 ns at the slow corner::

   lane clock round 0: u_lane1/clk 2.025 ns, latest 2.667 ns
   lane clock round 2: u_lane1/clk 2.558 ns, latest 2.621 ns

The region chains are sized to the lanes' mean latency plus their insertion delay, so the
top's own registers moved about 0.26 ns later, while lane 3, the latest lane already,
stayed where it was. Its result outputs then reached the result register in the east
column 0.3 ns earlier than before, and the hold repair after the tree put delay cells on
them, which the legalizer could only place up the narrow east column
(`hold3477` on `lane_result_valid`, 490 um from both its driver and its load).

Global route then found the column's vertical tracks taken and sent the result register's
nets round lane 3 and back along the south edge (4.7 mm for `res_data[52]`, 0.81 pF on a
one-strength flop)::

   worst slack max -5.347
   tns max -1622.220
   [ERROR DPL-0036] Detailed placement failed.

The repair at global route buffered those nets, and the incremental route's legalizer could
not place the new buffers, which join no region, so the stage stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lanes as built by the tree
     - Lanes balanced
   * - lane clock pins, slow corner
     - 2.025 to 2.667 ns
     - 2.558 to 2.621 ns
   * - setup WNS at global route
     - not reached in this run
     - -5.347 ns
   * - global-route overflow
     - 0
     - 0 (by the detour)
   * - route stage
     - not reached in this run
     - stopped (DPL-0036)

The lane balancing was taken out again. The skew at every hop between neighbours is now
reported instead (`make top-clock-hops`), and flat timing across both levels judges each
hop. The second repair pass at global route only sizes cells, since a buffer added there
cannot be placed.
