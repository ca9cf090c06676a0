Clock report correlation
========================

`make top-clock-report` read 2.471 to 3.984 ns of `clk` insertion at the slow corner on the
Top sign-off run's database, where sign-off's path reports read up to 6.29 ns at the same
registers. The report extracted the routed wires but never wrote and read back the SPEF.
The extraction fills only the database, so the timer timed the tree on pin loads alone::

   19497 drivers of loaded nets carry no parasitics

It also scaled resistance with capacitance by 1.12 at the slow corner, where sign-off's
corners differ only in their capacitance unit, and it gave only the late arrival, where
sign-off's sink figure is the mean of the early and late ones.

At the west-column leaf `u_sum_in/bus_complete` (slow corner, func mode):

.. list-table::
   :header-rows: 1

   * - Session
     - Early (ns)
     - Late (ns)
   * - report as it was, no parasitics
     - 2.624
     - 2.900
   * - SPEF read back, R and C scaled by 1.12
     - 4.501
     - 4.975
   * - SPEF read back, C alone scaled (the fix)
     - 4.4651
     - 4.9351
   * - sign-off (hold.rpt launch, sta.tsv sink 4.7001 as the mean)
     - 4.4651
     - 4.9351

The cut resistances that the platform's setRC.tcl leaves in the database (a tenth of the
technology LEF's) give the same SPEF as the LEF's own, since the extraction rules carry
their own via resistance. The flow's copy of the rules equals the kit's.

With the fix, every one of the top's 2,067 and the lane's 2,432 clock sinks lies within
0.1 ps of sign-off's sink figure, in both modes and at all three corners, and ten leaves a
level were also checked against the clock-pin lines of sign-off's setup and hold paths
(0.0 ps apart). The worst clock slew at the slow corner is 1.08 ns, at `west_clk_root/A`
behind its delay chain, not the 0.135 ns that the report gave. The SDCs set no clock slew
limit, and sign-off holds clock-pin slew at the typical corner only.

The same extraction, with its SPEF read back and capacitance alone scaled to the corner,
is now shared by the top ECO, both levels' views and the clock report.

Cross-level clock figures
-------------------------

`make top-clock-hops` times both levels flat, from the sign-off runs' netlists and SPEFs,
and gives the insertion delay into the registers of each lane copy and the skew between
launching and capturing registers at every hop of the sum bus and the result chain and at
the crossings of the register file. On the Top sign-off run's database the top's tree
reached lanes 0 and 3 about 0.64 ns after lanes 1 and 2 at the slow corner (2.666, 2.023,
2.025 and 2.631 ns at the lanes' clock pins), which gives -0.63 ns of skew on the sum hop
from lane 0 to lane 1 and up to +1.19 ns on the result hop from lane 2 to lane 3. Flat
timing passed on both. Balancing the lanes was tried in the Top route with balanced lane
clocks run and failed.
