Bus plan
========

Two buses cross the lane row of `bse_top` from west to east. The sum bus (150 bits)
carries each stamped beat from `u_sum_in` through the station of every lane, and the
result chain (65 bits) carries survivor records through the result station of every
lane into `u_result_out`. Both run on Metal5, straight through each lane as a
feedthrough and straight across each channel, so that one lane abstract serves all
four positions. `scripts/check_bus_plan.tcl` holds the placed top to this plan
(`make top-bus-plan`) and, with `BUS_PLAN_ROUTED=1`, the routed top as well
(`make top-bus-plan-routed`). The heights are those of the lane's placed abstract.
Lengths are measured on the placed top.

Top floorplan
-------------

The lanes stand in a row, all in orientation R0, 20.16 um apart. West of the row is
the column for `u_sum_in` and east of it the column for the result register of
`u_result_out`. The band north of the row holds the register file, the crossings and
the eight-strongest list (`u_ahb_regs`, `u_cfg_sync` and the list of `u_result_out`)
at its east end, above lane 3 and the east column, and the reset synchronizer, the
clock root and the configuration repeaters in the rest. The list, its held copy and
its published copy are each 432 bits wide, so they stand together, and only the
record from the result register runs up the east column to the list. The core-side
configuration registers of `u_cfg_sync` feed only `u_sum_in` and stand at the west end
of the band. The result register and the logic in front of it are found from the
netlist by tracing back from `res_*` and the record count, and every other cell of
`u_result_out` belongs to the list.

Each region is sized from the synthesized netlist so that the cells of its modules
fill 52% of it, with every flop counted at the area of its scan twin. The columns take
the height of the lane row and the register region the width of one lane and the east
column, which sets the height of the band. The east column is kept at least 40.32 um
wide, because it carries the record (64 bits with its valid and the local reset) on
Metal2 and Metal4 beside the port buffers. Rows within 10.08 um of a lane are cut, so
the channels and the gaps beside the row hold no cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Size (um)
     - Cell area (um2)
     - Fill
   * - west column
     - `u_sum_in`
     - 121.92 x 1500.66
     - 94,216
     - 51.5%
   * - east column
     - result register of `u_result_out` and the logic in front of it
     - 40.32 x 1500.66
     - 5,752
     - 9.5% (width set by the record's wires)
   * - register region
     - `u_ahb_regs`, `u_cfg_sync`, the eight-strongest list
     - 1290.72 x 204.12
     - 135,773
     - 51.5%
   * - west band
     - `u_reset_sync`, core-side configuration registers
     - 3912.48 x 204.12
     - 4,375
     - 0.5%

With the lane of 1240.00 x 1488.00 um the die is 5223.36 x 1727.46 um. The lane
origins are at x = 142.08, 1402.24, 2662.40 and 3922.56 um, all at y = 11.34 um. The
west band is sized by the register region beside it, and its free rows hold the clock
roots and the repeaters of the configuration fan-out.

Stations
--------

Every station is a register. Between two stations a bus passes at most the
window timer and the normalizer (in `u_sum_in`) or the result station's 2:1 select
(in the lane), so each segment below is one clock cycle.

.. list-table:: Stations
   :header-rows: 1

   * - Station
     - Bus
     - Instances
     - Place
   * - top input register
     - sum
     - `u_sum_in/in_data*`
     - west
   * - top bus register
     - sum
     - `u_sum_in/bus_data*`
     - west
   * - lane 0 station
     - sum, result
     - `u_lane0`
     - lane 0
   * - lane 1 station
     - sum, result
     - `u_lane1`
     - lane 1
   * - lane 2 station
     - sum, result
     - `u_lane2`
     - lane 2
   * - lane 3 station
     - sum, result
     - `u_lane3`
     - lane 3
   * - top result register
     - result
     - `u_result_out/res_data*`
     - east
   * - eight-strongest list
     - result (tap)
     - `u_result_out/g_entry*`
     - registers

The lane stations are `u_capture` (sum bus) and `u_result_station` (result chain)
inside each lane. The eight-strongest list is a tap of the top result register, not a
station of the chain, and the check holds its registers to the register region. Lane 3's sum-bus output is left open, and lane 0's result input is
tied idle by cells in the west column.

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Layer
     - Repeaters
   * - `sum_*` ports to the top input register
     - up to 120
     - Metal5 into the column
     - port buffers only
   * - top input register through the timer and the normalizer to the bus register
     - inside the west column
     - Metal1 to Metal5
     - repair's choice
   * - top bus register to lane 0's `sin_*`
     - up to 130
     - Metal5
     - none planned, repair may add some in the west column
   * - a lane's `sin_*` pin to its station
     - about 805
     - Metal5, over the window SRAM
     - none possible
   * - a lane's station to its `sout_*` pin
     - inside the lane
     - lane's choice
     - lane's choice
   * - lane `k` `sout_*` to lane `k+1` `sin_*`
     - 20.16
     - Metal5, straight
     - none
   * - lane `k` `rout_*` to lane `k+1` `rin_*`
     - 20.16
     - Metal5, straight
     - none
   * - lane 3 `rout_*` to the top result register
     - up to 90
     - Metal5
     - none planned
   * - top result register to the `res_*` ports
     - up to 90
     - Metal5 out of the column
     - port buffers only
   * - top result register to the eight-strongest list
     - about 750 up the east column, then along the register region
     - Metal2 and Metal4 in the column, Metal3 and Metal5 in the band
     - repair's choice, in the east column and the register region

The crossing of a window SRAM cannot be buffered, because the SRAM blocks Metal1 to
Metal4 and has no rows. On Metal5 (0.684 ohm and 0.086 fF per um) the 805 um wire has
about 550 ohm and 69 fF, which adds about 20 ps to its driver's delay. That crossing
lies inside the lane and is covered by the lane's own input budget, so it needs no
repeater.

The timer and the normalizer take most of a cycle (8.70 ns of arrival at lane 0's
`sin_data` at the slow corner in the Top placement density run, with the lane's input
budget at 5.0 ns), so the stamped beat is registered in the bus register before it
leaves the west column. Lane 0's `sin_*` are then driven from a register, as every
other lane's are.

The configuration fan-out (`cfg_bin_count`, `cfg_bin_start` and `cfg_bin_step`) is the
one long top net that the buses depend on. It runs from the active registers in
`u_sum_in` up the west column and along the band to the north edge of every lane, up to
about 4,400 um to lane 3, and its repeaters stand in the band. The scan enable is split in the same way: one
buffer at the top of each region drives that region, and the band's buffer also
drives the lanes, so no top wire or repeater stands over a lane.

Feedthrough pins
----------------

Each bus field has one pin on the west edge and one on the east edge of the lane, at
the same height, on Metal5 and every second Metal5 track (0.84 um). Heights count from
the lane's origin, bit 0 first, and the origin stands on the 0.42 um track grid of the
top. The sum bus band lies over window SRAM 0 and the result band over window SRAM 1,
each clear of the SRAM's pin edge. The lane keeps its Metal5 straps out of both bands.

.. list-table:: Feedthrough pins
   :header-rows: 1

   * - Field
     - Bits
     - West pin
     - East pin
     - Layer
     - Height (um)
     - Pitch (um)
   * - sum valid
     - 1
     - `sin_valid`
     - `sout_valid`
     - Metal5
     - 47.88
     - 0.84
   * - sum beat
     - 4
     - `sin_beat`
     - `sout_beat`
     - Metal5
     - 48.72
     - 0.84
   * - sum millisecond
     - 7
     - `sin_ms`
     - `sout_ms`
     - Metal5
     - 52.08
     - 0.84
   * - sum window
     - 8
     - `sin_window`
     - `sout_window`
     - Metal5
     - 57.96
     - 0.84
   * - sum mark
     - 1
     - `sin_mark`
     - `sout_mark`
     - Metal5
     - 64.68
     - 0.84
   * - sum complete
     - 1
     - `sin_complete`
     - `sout_complete`
     - Metal5
     - 65.52
     - 0.84
   * - sum data
     - 128
     - `sin_data`
     - `sout_data`
     - Metal5
     - 66.36
     - 0.84
   * - result valid
     - 1
     - `rin_valid`
     - `rout_valid`
     - Metal5
     - 704.76
     - 0.84
   * - result data
     - 64
     - `rin_data`
     - `rout_data`
     - Metal5
     - 705.60
     - 0.84

Top ports
---------

The west and east ports of the top stand at the height of the lane pin that carries
the same field, so the buses enter and leave the row without a bend. `sum_epoch` takes
the height of `sin_mark`, and `res_last` the next track above `rout_data[63]`.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Bits
     - Side
     - Same height as
   * - `sum_valid`
     - 1
     - west
     - `u_lane0/sin_valid`
   * - `sum_epoch`
     - 1
     - west
     - `u_lane0/sin_mark`
   * - `sum_beat`
     - 4
     - west
     - `u_lane0/sin_beat`
   * - `sum_data`
     - 128
     - west
     - `u_lane0/sin_data`
   * - `res_valid`
     - 1
     - east
     - `u_lane3/rout_valid`
   * - `res_data`
     - 64
     - east
     - `u_lane3/rout_data`
   * - `res_last`
     - 1
     - east
     - `-`

The check fails where a station is missing or stands outside its region, where a pin
is off its planned height, edge or layer, where a channel net has any pin but the two
lane pins, and where a port is off its side or its height. On the routed top it also
fails where a channel net is not routed, or where any of its shapes is a via, lies on a
layer other than Metal5 or leaves the height of its pins.
