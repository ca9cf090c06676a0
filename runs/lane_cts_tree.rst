Lane clock tree: obstruction awareness
======================================

The first tree of the lane was built with the stock obstruction-aware topology, clusters of
at most 8 sinks within 60 um and a buffer every 100 um. The registers spread from 1.92 to
2.81 ns of insertion delay at the slow corner, and the worst clock-pin slew was 0.87 ns. The
late registers were the sum-bus station registers in the south strip below window SRAM 0,
and the cause was one net of the register tree:

::

   net6856: wire6860/X (523,1171) -> clkbuf_leaf_206 (207,11), clkbuf_leaf_205 (279,15),
            clkbuf_leaf_207 (371,415), clkbuf_leaf_6 (375,952), u_capture.sout_valid/CLK (368,11)

The builder had moved branch buffers off the SRAM column, and one branch then ran 1.16 mm
from the north half of the lane to the south strip with only one repeater. The tree is now
built without obstruction awareness, so branch points stay on the grid and the legalizer
moves the few that land on a macro. `repair_clock_nets -max_wire_length 300` then
buffers what is left of the long branch nets.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Obstruction aware
     - Without, then long-net repair
   * - register insertion delay (ns)
     - 1.92 to 2.81
     - 1.93 to 2.65
   * - register skew (ns)
     - 0.89
     - 0.72
   * - worst slew in the tree (ns)
     - 0.87
     - 0.16
   * - setup WNS after repair (ns)
     - +0.58
     - +0.72
   * - hold WNS after repair (ns)
     - +0.09
     - +0.09
   * - hold buffers
     - 465
     - 465

The window SRAMs are kept off the macro tree. Each one is clocked from a new `sg13g2_buf_8`
beside its capture clock gate, which drives both the gate and the SRAM's `A_CLK`. The
SRAMs arrive at 1.38 ns and their capture registers about 0.9 ns later, which lengthens the
1024-word read by that amount. Timing repair after the tree used both SRAM Liberty views at
the slow and fast corners with a hold margin of 0.1 ns. It added 465 hold buffers, and hold
then stood at +0.09 ns at both corners.

The scan chains were stitched again by location before the tree, in four stripes from
west to east, each a loop from the north edge. The distance between consecutive flops fell
from 97,663 um in name order to 47,061 um. Tie cells were split to one for each load, 666
`sg13g2_tielo` and 2,224 `sg13g2_tiehi`, because the RTL's tie nets reached up to 667 pins.

Still open: the station registers in the south strip arrive 0.6 ns after the mean, which
is over the 0.5 ns that sign-off allows at port registers. Figures rest on placement
parasitics, and the routed lane has not been built (see the global-route record).
