Lane global route: congestion at the SRAM column
================================================

Global routing of the lane after the clock tree failed. FastRoute ran its 50 extra
iterations and stopped with overflow on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           73912         51685           69.93%             1 / 10 / 15015
   Metal3          170807        120943           70.81%            10 /  2 / 6530
   Metal4          183384         32862           17.92%             2 / 12 / 8557
   Metal5          267155         90531           33.89%             5 /  2 / 3008
   Total           695258        296021           42.58%            18 / 26 / 33110
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lies over the SRAM column and along the strips beside it, most of it in the
south-west corner (x below 400 um, y below 200 um). The nets there are the sum bus. The
station registers (`u_capture.sout_*`), their input port buffers and the hold buffers
between them sit in the 20 um west strip and the 22 um south strip, most likely because
the place where the placer wanted them lies over window SRAM 0 and legalization moved
them to the nearest rows. The 150 bits of the bus, with their scan links and upper-half registers, then share
two strips that hold about 50 tracks a layer. Repair buffers on long nets were treated the
same way (`place3188` stands at y = 15 um and drives gates at y = 1179 um). Only 96 nets
span the column from west to east and 268 span an SRAM from south to north.

The same placement was routed globally with other settings, and two placement changes
were tried. Overflow depends on the number of extra iterations, so each row gives it.
Nothing came near zero, and the placed database before the tree overflows almost as
much, so the cause lies in the placement and not in the router's settings or the tree.

.. list-table::
   :header-rows: 1

   * - Global route
     - Extra iterations
     - Total overflow
   * - after the tree, Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - 50
     - 33,110
   * - after the tree, Metal2 0.35, Metal3 0.25, Metal4 and Metal5 0.1
     - 50
     - 29,898
   * - as above, with Metal2 to Metal4 blocked over the SRAMs
     - 30
     - 24,887
   * - after the tree, first settings
     - 20
     - 52,497
   * - placed database before the tree, first settings
     - 20
     - 48,279
   * - strips blocked, repair buffers removed, lane placed again incrementally
     - 20
     - 63,227 (WNS -0.96 ns)
   * - 89 station cells and 35 other cells moved from the strips east of the column
     - 20
     - 62,954

Both placement changes made the overflow worse. The first moved cells up to 585 um and
left long nets without buffers. The second emptied the strips, yet the overflow over
window SRAM 0 stayed, so the strips are not its whole cause, and the rest was not found
within this run. The next step belongs to floorplan and placement: a region for the
capture logic east of the column at the height of the sum band (47 to 173 um), soft
blockages at the mouths of the channels, and a global route of each trial at 50
iterations. Detailed routing, fill, GDS, the ECO stage and the views were not run, and
the routed picture does not exist yet.
