Bus plan
========

Two buses cross the lane row of `bse_top` from west to east. The sum bus (150 bits)
carries each stamped beat from `u_sum_in` through the station of every lane, and the
result chain (65 bits) carries survivor records through the result station of every
lane into `u_result_out`. Both run on Metal5, straight through each lane as a
feedthrough and straight across each channel, so that one lane abstract serves all
four positions. `scripts/check_bus_plan.tcl` holds the placed top to this plan
(`make top-bus-plan`) and, with `BUS_PLAN_ROUTED=1`, the routed top and the lane's
routed database (`make top-bus-plan-routed`). The heights are those of the lane's
placed abstract, and the lengths are routed lengths.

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

The column widths and the band height are those of Release 1.0, where each region was
sized from the synthesized netlist so that the cells of its modules filled 52% of it, with
every flop counted at the area of its scan twin. They are kept, so that the outline, the
lanes' places, the pins and the straps of every release match. The columns take the
height of the lane row and the register region the width of one lane and the east
column, which sets the height of the band. The east column is kept at least 40.32 um
wide, because it carries the record (64 bits with its valid and the local reset) on
Metal2 and Metal4 beside the port buffers. Rows within 10.08 um of a lane are cut, so
the channels and the gaps beside the row hold no cells.

Each station of the top has a region of its own, beside the pins that it serves, so that
its bus runs straight between a pin band and its register. The input register takes the
west half of the column's foot beside the `sum_*` ports. The gain register, which loads on
the input register's gated clock, stays in the column with the normalizers that it feeds,
since at the foot its path through them to the bus register would run up the column and
back. The bus register takes the east half, beside
lane 0's `sin_*` pins (y = 59.07 to 184.53 um). The result register and the logic in front
of it take the east column at the height of lane 3's `rout_*` pins and the `res_*` ports
(y = 715.95 to 770.01 um). The floorplan finds each station's cells in the netlist by
name, with their clock gate and reset ties, and sizes its region for 45% fill in whole
rows, centred on its pin band. A station is moved to the foot of its column where
centring would leave less than half its height below it. The two sum-bus stations take
one height, that of the larger, so that the rest of the column above them is one region.
Port buffers, clock buffers and hold cells join a station after synthesis, and each
`sum_*` input takes a delay cell for hold, since its register stands at its port. At 55%
the input register could not be placed after the clock tree. The east column above the
result register is a region without cells of the netlist, whose free rows take the
record's repeaters and the result register's clock root and delay chain, and its rows
below the result register belong to no region. The two sum-bus stations share one clock
root, which stands in the column's logic just above them.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Size (um)
     - Cell area (um2)
     - Fill
   * - `sum_input`
     - input register of `u_sum_in`
     - 60.96 x 351.54
     - 8,540
     - 39.9%
   * - `sum_bus`
     - bus register of `u_sum_in`
     - 60.96 x 351.54
     - 9,556
     - 44.6%
   * - `west`
     - the rest of `u_sum_in`
     - 121.92 x 1149.12
     - 76,334
     - 54.5%
   * - `result_register`
     - result register of `u_result_out` and the logic in front of it
     - 40.32 x 317.52
     - 5,752
     - 44.9%
   * - `east`
     - none (the record's repeaters)
     - 40.32 x 612.36
     - 0
     - 0%
   * - `registers`
     - `u_ahb_regs`, `u_cfg_sync`, the eight-strongest list
     - 1290.72 x 204.12
     - 133,935
     - 50.8%
   * - `north`
     - `u_reset_sync`, core-side configuration registers
     - 3912.48 x 204.12
     - 4,375
     - 0.5%

The cell areas are those that the floorplan script printed in the Bus plan run. The
sum-bus stations reach y = 362.88 um and the result register spans y = 582.12 to
899.64 um. The west column as a whole holds 51.6% of its area in cells, as in earlier
releases, and its logic above the stations 54.5%.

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
     - `u_sum_in/in_*`
     - sum_input
   * - top bus register
     - sum
     - `u_sum_in/bus_*`
     - sum_bus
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
     - `u_result_out/res_*`
     - result_register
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

.. list-table:: Segments
   :header-rows: 1

   * - Segment
     - From
     - To
     - Length (um)
     - Layer
     - Repeaters
   * - `sum_*` ports to the top input register
     - ports `sum_*`
     - registers `u_sum_in/in_*`
     - up to 375
     - Metal5 into the column
     - the port buffer, or the delay cells that hold repair puts in its place, in the station
   * - top input register through the timer and the normalizer to the bus register
     - registers `u_sum_in/in_*`
     - registers `u_sum_in/bus_*`
     - inside the west column (`sum_input`, `sum_bus`, `west`)
     - Metal1 to Metal5
     - repair's choice
   * - top bus register to lane 0's `sin_*`
     - registers `u_sum_in/bus_*`
     - pins `u_lane0/sin_*`
     - up to 375
     - Metal5
     - none planned; hold repair may add delay cells in the station
   * - a lane's `sin_*` pin to its station
     - lane ports `sin_*`
     - lane registers `u_capture.sout_*`
     - up to 1,000 (about 805 over the SRAM)
     - Metal5, over window SRAM 0
     - the port buffer in the west strip, none over the SRAM
   * - a lane's station to its `sout_*` pin
     - lane registers `u_capture.sout_*`
     - lane ports `sout_*`
     - inside the lane
     - lane's choice
     - one `sg13g2_buf_4` at the east edge, up to 30 um from the pin
   * - a lane's `rin_*` pin to its result station
     - lane ports `rin_*`
     - lane registers `u_result_station.rout_*`
     - up to 1,000 (about 805 over the SRAM)
     - Metal5, over window SRAM 1
     - the port buffer in the west strip, none over the SRAM
   * - a lane's result station to its `rout_*` pin
     - lane registers `u_result_station.rout_*`
     - lane ports `rout_*`
     - inside the lane
     - lane's choice
     - one `sg13g2_buf_4` at the east edge, up to 30 um from the pin
   * - lane `k` `sout_*` to lane `k+1` `sin_*`
     - pins `u_lane[0-2]/sout_*`
     - pins `u_lane[1-3]/sin_*`
     - up to 21.4 (20.16 between the lanes)
     - Metal5, straight
     - none
   * - lane `k` `rout_*` to lane `k+1` `rin_*`
     - pins `u_lane[0-2]/rout_*`
     - pins `u_lane[1-3]/rin_*`
     - up to 21.4 (20.16 between the lanes)
     - Metal5, straight
     - none
   * - lane 3 `rout_*` to the top result register
     - pins `u_lane3/rout_*`
     - registers `u_result_out/res_*`
     - up to 240
     - Metal5
     - none planned; hold repair may add delay cells in the station
   * - top result register to the `res_*` ports
     - registers `u_result_out/res_*`
     - ports `res_*`
     - up to 240
     - Metal5 out of the column
     - port buffers only
   * - top result register to the eight-strongest list
     - registers `u_result_out/res_*`
     - registers `u_result_out/g_entry*`
     - inside the east column and the register region (`result_register`, `east`, `registers`)
     - Metal2 and Metal4 in the column, Metal3 and Metal5 in the band
     - repair's choice, in the east column and the register region

Each row names the drivers and loads of its segment: top ports, registers by instance
name, or lane pins, where `lane` marks the ports and registers of the lane itself. The
check finds the nets from the netlist by following each segment from its drivers
through every cell without a clock pin to its loads, and every port and lane pin of a
row must lie on such a path. A bus wire runs from its driver through the repeaters of
one bit (buffers, inverters and hold cells) to a load, a logic cell or a repeater that
fans out. The wires beyond a select in front of a station are traced and must be
routed, but they are not measured.

The two sum-bus stations stand in the halves of the west column's foot (`sum_input` and
`sum_bus`), each 60.96 um wide and reaching y = 362.88 um, with the `sum_*` ports and
lane 0's `sin_*` pins (y = 59.07 to 184.53 um) 10.08 um beyond their near edges. A
register is then at most 71 um across and 304 um along from its pin, which sets the bar
of 375 um. The result register stands in `result_register`, 40.32 um wide from y =
582.12 to 899.64 um, around lane 3's `rout_*` pins (y = 715.95 to 770.01 um), with lane
3's east edge 10.40 um west of it and the `res_*` ports 10.08 um east of it, so both of
its segments are held to 240 um (50.72 um across and 188 um along). In the lane the
station's registers stand in the rows of their pins east of the SRAM column, five to a
row in every second slot, so their D pins lie 814 to 948 um from the west pins, and the
bar of 1,000 um leaves about 50 um for the climb to Metal5 and the jogs at the station.
Each `sout_*` and `rout_*` pin is driven by an `sg13g2_buf_4` packed from the core edge
in the row at the pin's height, up to five to a row, so its wire is at most about 25 um,
and it is held to 30 um.
A channel wire spans the 20.16 um channel and reaches into both 1.2 um pins.

Each bit's route, from its driver through its repeaters to its load, may be up to 25%
and 125 um longer than the Manhattan distance between the two pins. The 125 um is twice
the width of a west station, for a hold cell that stands anywhere across its station's
half of the column, and it covers the climb to Metal5 and the access to both pins. The
25% covers the jogs of a congested column. A route around a lane, or through a repeater
placed outside its station, adds far more than that and fails. A wire that fans out to
several loads (a valid or a select) is held to its length bar alone, because the
router's tree to one load need not be the shortest path to it.

A segment planned on Metal5 is judged by its east-west runs. No straight east-west run
of a bus wire longer than 75 um may lie on another layer. A register stands up to its
station's width and gap from its pin (71.04 um in the west column), and the router may
take Metal3, the other horizontal layer, for that run. North-south runs take Metal2 or
Metal4, because Metal5 is a horizontal layer, and vias are not counted, since a bit
climbs from the Metal1 pin of a register or repeater. Where the plan names several
layers, every run longer than 75 um must lie on one of them, and the lane's choice is
not judged.

A segment inside an area is judged by the shapes of its nets instead of a length. Every
wire and via must lie in the named regions or within 12.66 um of them, which takes in the
cut rows beside a lane (the band starts 12.66 um above the lane row, its 10.08 um halo
rounded up to whole rows) and the margin at the die's edge. These nets are local logic
with many loads, so they are held to the layer rule but not to the detour bar. The routed
top keeps each region's name and boundaries, and the lane's area is its die.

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

Check
-----

The check reads the Stations, Segments, Feedthrough pins and Top ports tables by their
titles. On the placed top it holds the extent of every station's instances to its
region, every pin and port to its side, height and layer, and every channel net to its
two lane pins, and it traces every top segment, so that a missing or misconnected net
fails there. Lengths, detours, layers and areas can be judged only on routed nets, so
the segments are measured on the routed top, and those inside the lane on the lane's
routed database, which the routed mode requires. The routed mode also holds every
channel net to one straight Metal5 wire at the height of its pins, with no via.

A station fails where any of its instances lies outside its region. A segment fails on
any bit over its length or detour bar, any run off its layers, any shape outside its
area, any pin buffer that is missing or over its bar, and any net that is not routed or
whose route does not reach one of its pins. An unparsed row and a missing region,
instance, pin or net fail as well. The check prints one line for each station and each
segment with its figures and verdict, and it exits with 1 on any failure.
