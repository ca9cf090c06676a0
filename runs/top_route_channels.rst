Top global route: hold buffers on the channel nets
==================================================

The first global route of the top, on the database after the clock tree with one root a
region (see the Top clock tree run), ran all 50 extra iterations and stopped::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           76164        119662          157.11%             3 / 13 / 71357
   Metal3          144905        205476          141.80%            14 /  3 / 94655
   Metal4          193342        136668           70.69%             3 / 15 / 31453
   Metal5          242305        142335           58.74%            12 /  4 / 30536
   Total           656716        604141           91.99%            32 / 35 / 228001
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 20,000 overflowing gcells in the report, 19,185 lay over the lanes, where the
abstract leaves no capacity, and their nets were `sum_link*` and `result_link*` and
buffer nets beside them. The bus plan check on the same database failed on all 215 nets
from lane 2 to lane 3::

   FAIL u_lane2/sout_data[78] does not drive u_lane3/sin_data[78]

Hold repair after the tree had put buffers on these channel nets, because lane 3's clock
pin is reached 2.8 ns after lane 2's at the fast corner. The 20 um channel has no rows, so
the buffers were legalized in the band or the east column, and each net then ran out of
the channel and back over the lane.

Fix
---

The nets between neighbouring lanes (645 of them) are marked do-not-touch before the
first repair, so that repair leaves them as the two-pin Metal5 wires of the bus plan. Hold
buffers fell from 2,904 to 1,123. The hold misses between lanes now stay as they are::

   Startpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
                   0.799    0.166    1.294 ^ u_lane2/clk (bse_lane)
                   4.670    2.450    4.129 ^ u_lane3/clk (bse_lane)
                                    -2.068   slack (VIOLATED)

Both the skew and the slew come from the abstract's `clk` pin of 3.84 pF, which each tree
leaf drives directly. The lane's routed views, with a buffered clock pin, are needed before
the lane tree at the top can be balanced. Setup after the tree fell to -6.846 ns, on
hold buffers that repair put behind `u_result_out/res_data[54]` ahead of the
eight-strongest insertion, and that path was not repaired again.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - WNS after the tree (ns)
     - Hold after the tree (ns)
     - Global route overflow
   * - channel nets free
     - 2,904
     - -2.896
     - +0.006
     - 228,001
   * - channel nets kept
     - 1,123
     - -6.846
     - -2.068
     - stopped at iteration 24 of 50

The second global route was stopped at the 24th extra iteration, when each iteration took
over a minute. A short run of the same database with two congestion iterations and
`-allow_congestion` gave the map::

   Metal2           76164         82798          108.71%             2 / 16 / 47218
   Metal3          144905        109945           75.87%             9 /  3 / 31547
   Total           656716        413987           63.04%            28 / 41 / 146054

Of its 20,000 reported gcells 18,102 again lie over the lanes, but now the nets are those
of the published eight-strongest list (`list_power`, `list_info`, 18,894 and 5,746 net
entries), which run from `u_result_out` in the east column to `u_cfg_sync` in the register
region. The east column is 78.24 um wide and the band 60.48 um tall. With the layer
adjustments, the column gives about 195 vertical tracks on Metal2 and Metal4 and the band
about 190 horizontal tracks on Metal3 and Metal5, against the list's 432 bits and the
traffic that already uses them. The list cannot reach the band without crossing the
lanes, whose abstract leaves no capacity there.

The next step is a floorplan change rather than a router setting: the published list and
its `hclk` copy must stand where the list is written, at the north end of the east
column, and the register region must become narrower and taller over lane 3 and the east
column, so that only the 32-bit read data runs along the band.

A first step was taken: the register region now stands over lane 3 and the east column
only, 1329.12 x 117.18 um, which doubles the band's horizontal tracks. The same short
global route then gave::

   Metal2          100954         77127           76.40%             2 / 14 / 41553
   Metal4          256983        115976           45.13%             1 / 21 / 43627
   Total           868011        379175           43.68%            25 / 39 / 115868

with 17,535 of 19,296 reported gcells still over the lanes and `list_power` still the
first net (20,148 entries). The list now binds in the east column, up which it runs from
wherever the placer put the published registers along its 1.5 mm. Those registers still
need a place at the north end of the column.

.. list-table::
   :header-rows: 1

   * - Register region
     - WNS at placement (ns)
     - WNS after the tree (ns)
     - TNS after the tree (ns)
     - Hold after the tree (ns)
     - Overflow, two iterations
   * - 2588.64 x 60.48 um
     - +0.485
     - -6.846
     - -1570.52
     - -2.068
     - 146,054
   * - 1329.12 x 117.18 um
     - +0.742
     - -2.384
     - -262.46
     - -1.871
     - 115,868

Not done: a global route without overflow, detailed routing, fill, the GDS, the ECO round
and every check that needs the final database (flat timing, the TopMetal2 rule on the
final layout, the routed bus plan and sign-off).
