Lane port budgets and floorplan
===============================

Every port of `bse_lane` joins a register in a neighbouring lane or in `bse_top`.
Each lane output is driven from a register through the lane's own wire and an output
buffer at the lane's edge, with no logic between, and each input reaches its first
register through at most the result station's select, so one set of budgets serves
the lane in all four positions. The budgets below are the lane's own sign-off limits
and are held in its sign-off configuration. Delays count from the mean clock arrival at
the lane's registers, so the clock insertion delay of the lane and of the top cancel
out at every boundary.

Rules
-----

A lane-to-lane hop (`sout_*` into the next `sin_*`, `rout_*` into the next `rin_*`)
meets setup when the output budget of the sending lane plus the input budget of the
receiving lane covers the period less the setup uncertainty, plus the wire across the
channel:

``output_max + input_max >= 9.775 - 0.29 + channel = 9.485 ns + channel``

The 20 um channel on Metal5 adds about 14 ohm and 2 fF, well under 1 ps, so a margin of
15 ps is kept. The hop meets hold when ``input_min + output_min <= 0``. The lane must
then deliver at least 0.15 ns of its own minimum output delay, which covers the next
lane's input path even for a register with a hold time of 0.05 ns.

A port that meets `bse_top` splits the period the same way, with the top's side taking
the part named in the table.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Comes from or goes to
     - Input max / min (ns)
     - Output max / min (ns)
     - Left inside the lane (ns)
   * - `sin_*`, `rin_*`
     - west
     - station register of lane `k-1`, or for lane 0 the top's bus register (`rin_*` of lane 0 is tied idle)
     - 5.0 / 0.1
     -
     - 4.485
   * - `sout_*`, `rout_*`
     - east
     - `sin_*` and `rin_*` of lane `k+1`, or for lane 3 the top's result register (`sout_*` of lane 3 is open)
     -
     - 4.5 / -0.1
     - 4.985
   * - `cfg_*`, `rst_n`
     - north
     - the top's active bin set in the west column and the reset distribution register, through the north band
     - 6.0 / 0.1
     -
     - 3.485
   * - `stat_*`
     - north
     - the status transfer in the north band
     -
     - 5.5 / -0.1
     - 3.985
   * - `lane_id`, `test_mode`, `scan_en`, `scan_in`
     - north
     - tie cells and static test inputs
     - 3.91 / 0.1
     -
     - 5.575
   * - `scan_out`
     - north
     - the top's chain outputs
     -
     - 4.888 / -0.1
     - 4.597

The sum bus and the result chain take the pair 5.0 and 4.5 ns, which sums to 9.5 ns.
The input side is the larger share because a lane's path from its west edge to the
station crosses about 805 um of Metal5 over window SRAM 0 with no repeater, while every
`sin_*` and `rin_*` is driven from a register next to the lane's edge (the top's bus
register for lane 0, the neighbour's station for the others). `cfg_*` and `rst_n` get 6.0 ns because they cross
the north band to lane 3, about 5.3 mm from the west column, while inside the lane
they feed one register each. `stat_*` leave the lane from one register each and get
5.5 ns for the same wire back. `rst_n` is timed as a recovery check at the lane's local
reset register, which takes a constant 1. `lane_id` and the test inputs are static and
get 40% of the period, and `scan_out` 50%.

Every input is driven by `sg13g2_buf_4`, because the lane's flow puts that buffer on
every output port, and the top is expected to drive the lane's inputs at least as
strongly. Every output carries 10 fF, which covers 2 fF of channel wire and the input
of the neighbour's port buffer (2.3 fF for `sg13g2_buf_1`, 3.5 fF for `sg13g2_buf_4`)
with room for a few microns of wire inside the neighbour.

Shift mode
----------

`scan_en` and `test_mode` are 1, the clock runs at 40 ns, and every input has 16 ns
(40%) and every output 20 ns (50%) of the period, with the same minimum delays, drivers
and loads as in functional mode.

Floorplan sizes
---------------

The core is sized from the synthesized netlist, with the buffers of the technology
mapping removed, so that standard cells and SRAMs fill 52% of it. The die is 1.2 times
taller than wide and its width is rounded up to 5 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - standard cells
     - 226,635 um2
     - first synthesis at `PATTERNS_PER_CYCLE` = 2
   * - SRAMs
     - 720,430 um2
     - two of 784.48 x 336.46 um, two of 702.83 x 136.97 um
   * - core
     - 1,822,000 um2
     - (226,635 + 720,430) / 0.52
   * - die
     - 1240 x 1488 um
     - core plus a 2.4 um margin on each side, aspect 1.2
   * - west strip
     - 20.16 um
     - 42 sites, for port buffers and antenna diodes
   * - south strip
     - 22.68 um
     - 6 rows, so that the bottom window SRAM does not meet the core edge
   * - first channel
     - 79.38 um
     - 30 um of reach from each window SRAM's `A_DOUT` pins to its capture registers, plus 5 rows of hold buffers, rounded up to 21 rows
   * - gap between the window SRAMs and the two-port SRAMs
     - 8 um
     - two keep-outs back to back, with no pins on either side
   * - second channel
     - 60.48 um
     - 20 um of reach from each two-port SRAM to the combiner's fetch and the bit-sum write registers, plus 5 rows of hold buffers, rounded up to 16 rows
   * - keep-out around each SRAM
     - 4 um
     - rows cut and a placement blockage
   * - sum-bus band
     - 150 pins at 0.84 um, 126 um
     - starts 20.16 um above the south edge of window SRAM 0, away from its pins
   * - result-chain band
     - 65 pins at 0.84 um, 54.6 um
     - ends 20.16 um below the north edge of window SRAM 1, away from its pins

Bus logic placement
-------------------

The bus bits cross the window SRAMs on Metal5 at the height of their pins, so the cells
at both ends of each bit are placed in the rows at that height before global placement
and are fixed.

.. list-table::
   :header-rows: 1

   * - Cells
     - Place
     - Rule
   * - input buffers of `sin_*` and `rin_*`
     - west strip
     - the strip row that holds the pin, or the nearest row with room, packed from the core edge
   * - station registers driving `sout_*` and `rout_*`
     - east of the column, from x = 811.68 um
     - the row that holds the pin, one register width apart (a row holds at most five bus pins)
   * - output buffers of `sout_*` and `rout_*`
     - east edge
     - the row that holds the pin, or the nearest row with room, packed from the core edge
   * - every other cell
     - outside the strips
     - a hard blockage over the west strip beyond its port buffers and over the south strip, lifted before antenna repair so that diodes can stand there

An output buffer left to the placer stood up to 301 um inside the lane, a wire after the
buffer that the lane's timing views, with one clock-to-output arc a pin, cannot model for
the next lane's load, so the views read hold at the next lane's pins up to 48 ps
optimistic. At the edge, the wire from the station to its pin lies ahead of the buffer,
inside the arc. Hold repair may still put delay cells between a station register and its
output buffer.

A soft blockage covers 20 um on either side of the east end of each channel, where all
the channel's nets turn east, to keep global placement from crowding it. Left free, the
placer pulled the station registers towards the port buffers over window SRAM 0, and
legalization dropped them into the strips and the west end of the first channel.

Bus pins are on Metal5 at every second track, and each `sout_*` or `rout_*` pin is at
the height of its `sin_*` or `rin_*` pin. The other ports are on Metal4 at 1.92 um on the
north edge, centred on `clk`.

Power grid
----------

Metal1 rails follow the rows. Horizontal Metal5 straps, 2 um wide, lie on a VDD rail
and the VSS rail above it, in pairs every 37.8 um. No strap comes within 2 um of a bus
band. Each rail under a strap is joined to it by one stack of four cuts, and every rail
reaches TopMetal1 where the two cross. A stack along the whole length of a strap would
be a wall across every Metal2 and Metal4 track, and no vertical route could cross it. Vertical TopMetal1 straps
of 2.2 um run in pairs every 75.6 um, the first pair in the west strip, and are the
lane's supply pins. Metal5 crosses the SRAMs' Metal4 pins `VDD!` and `VDDARRAY!` (to
`VDD`) and `VSS!` (to `VSS`). The lane's share of the static drop is 1.5% of the
supply.
