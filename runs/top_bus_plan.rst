Bus plan run
============

The bus plan describes the wires of the sum bus and the result chain from the top's ports
through the lanes to the top's result register, segment by segment. Release 2.1's routed
top did not follow it on the sum bus's first segment, and the bus plan check did not see
it, because it judged only the channels between the lanes, the pins and the ports. This
run makes the check measure every segment, places the top's stations where the plan puts
them, and removes what that uncovered.

Check on Release 2.1
--------------------

`scripts/check_bus_plan.tcl` now finds the nets of each row of the plan's Segments table
by tracing from the row's drivers to its loads, and measures each bus wire's routed
length against the row's bar, its route against the distance between its pins, and its
layers. Segments inside a region or inside the lane are held to their area, and the
lane's segments are measured on the lane's routed database. Each station is judged by the
extent of its registers against its region. Run on Release 2.1's routed top and lane
(commit `e8caf30`), it fails, where the earlier check passed 4,001 items::

   station top input register: 266 instances, x 10.56 to 116.64, y 49.14 to 1372.14, region sum_input missing, FAIL
   station top bus register: 297 instances, x 69.12 to 132.00, y 34.02 to 1202.04, region sum_bus missing, FAIL
   station top result register: 66 instances, x 5173.92 to 5213.28, y 710.64 to 1489.32, region result_register missing, FAIL
   segment sum_* ports to the top input register: 428 nets, longest 1437.7 um (up to 245), detour ratio up to 16.49 (101 over the bar), longest run off Metal5 95.5 um, FAIL
   segment top bus register to lane 0's sin_*: 333 nets, longest 5437.9 um (up to 245), detour ratio up to 14.52 (53 over the bar), longest run off Metal5 1292.6 um, FAIL
   segment a lane's sin_* pin to its station: 300 nets, longest 1313.1 um (up to 1000), detour ratio up to 1.43 (5 over the bar), longest run off Metal5 897.6 um, FAIL
   segment a lane's station to its sout_* pin: 362 nets, longest net 1183.7 um, detour not judged, 0 outside the lane, pin buffer wire up to 414.4 um, layers free, FAIL
   segment lane k sout_* to lane k+1 sin_*: 450 nets, longest 21.3 um (up to 21.4), detour ratio up to 1.00 (0 over the bar), longest run off Metal5 0.0 um, PASS
   segment top result register to the res_* ports: 134 nets, longest 725.8 um (up to 175), detour ratio up to 4.86 (24 over the bar), longest run off Metal5 33.1 um, FAIL
   14845 items checked, 917 failed

The bars in these lines are those of the first draft of the plan's new Segments table,
before the station regions were sized. The longest bus-register wire (`sin_data[90]`)
climbs to a repeater in the band above lane 0, runs east to a second repeater above lane 1
and comes back, 5.4 mm in all. In the lane, each `sout_*` and `rout_*` pin was driven by an
output buffer that the placer had left up to 414 um inside the lane. The full output of
this run is not kept in the repository.

Stations and their regions
--------------------------

The floorplan now gives the input register (`u_sum_in/in_*` with the gain gate) the west
half of the west column's foot beside the `sum_*` ports, the bus register (`u_sum_in/bus_*`)
the east half beside lane 0's `sin_*` pins, and the result register with the logic in front
of it the east column around lane 3's `rout_*` pins (bus plan, section Top floorplan). Three
trial builds of the top, from the floorplan to the route stage, each in a folder of its
own with the lane views of this lane, set the sizes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Station fill at the floorplan
     - Result
   * - first
     - 75%
     - the placed bus register filled 74% of its region and the result register 88%; the
       legalizer could not place `u_sum_in/bus_beat[1]` after the clock tree (DPL-0016)
   * - second
     - 55%
     - placed and routed; after the tree the input register's region was 78% full with
       134 hold delay cells on the `sum_*` inputs, and the result register's 80%
   * - third
     - 55%, the gain register in the input register's region
     - the legalizer could not place `u_sum_in/gain[1]` after the tree's repair (DPL-0016)

The regions are sized for 45% fill, and the floorplan check holds each station region to
at most 46% at the scan stage and each column, with its stations, to the 50% to 53% of
earlier releases. Run on the second trial's scan database, the check fails it, as it
should::

   FAIL region sum_input 60.96 x 287.28 um, fill 48.9%, over 46%
   FAIL region sum_bus 60.96 x 287.28 um, fill 54.7%, over 46%
   FAIL region result_register 40.32 x 260.82 um, fill 54.8%, over 46%

The gain register stays in the column with the normalizers, because at the foot its path
through them to the bus register missed setup by 0.37 ns at placement (design review, row
S1).

Tracks in the west column
-------------------------

With both sum-bus registers at the foot, the normalizers' 128 inputs and 128 outputs run
between the foot and the normalizers up the column, where Release 2.1 ran the port wires
to the input register and the bus register's wires to lane 0. The nets that cross the
column, counted from their pins on the clocked databases, peak at 369 at y = 200 um in
Release 2.1 and at 354 to 365 from y = 350 to 600 um with the stations, against 368
vertical tracks with Metal2 at 0.4 and Metal4 at 0.15. Global routing of the second trial
with those settings needed 33 rounds and took normalizer nets around lane 0 for up to
7 mm, with setup at -27.6 ns on global-route parasitics. A region adjustment can only
lower capacity, so the flow's Metal2 and Metal4 adjustments are lowered for the whole top:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Rounds
     - Setup at global route (ns)
     - Nets over 2 mm
   * - 0.4, 0.3, 0.15, 0.15
     - 33
     - -27.6
     - normalizer nets up to 7 mm
   * - 0.4, 0.3, 0.05, 0.15
     - 10
     - -0.681
     - 56
   * - 0.3, 0.3, 0.0, 0.15
     - 3
     - -0.444
     - 55 (the configuration fan-out, `test_mode` and the record)

The last is the flow's setting. The top's Metal4 is then at 90% in the west column at y =
400 um on the routed trial (design review, section Station regions of Release 2.2), and
detailed routing ended with no violation in six rounds.

Route stage without DPL-0036
----------------------------

The route stage's repair legalizes its own buffers, which join no group, and the legalizer
keeps a cell without a group off every region's rows. Since all rows belonged to regions,
it stopped on every try (DPL-0036). The route stage now dissolves every group but the
stations', whose registers a group-less legalization moved out of their regions (design
review, row S3), and keeps the regions as the floorplan's record. Cells then stand on the
free rows nearest to where repair put them.

Clocks
------

Two causes put port registers late. The result register's root and delay chain, legalized
in its nearly full region, stood up to 190 um apart, so its registers came 0.62 ns after
the mean at the tree stage. The input register, clocked from the west column's root at the
head of the column, came up to 0.47 ns after the mean at the fast corner, and each `sum_*`
input took two or three delay cells for hold. The result register's root and chain now
stand in the free rows of the east column above its region, and both sum-bus stations get
one root of their own just above them. The last register of each top chain drives its
`scan_out` port and so counts as a port register: `u_cfg_sync.list_copied`, which stood
0.467 ns late in Release 2.1, and any other port register over 0.25 ns late is moved one
stage up its tree at the tree stage. The tree stage also reads the constraints again after
its delay chains, whose shift of the mean arrival had left its hold repair 0.27 ns off.

Working build
-------------

Both levels were rebuilt in the working build from the lane's placement stage (the lane)
and from synthesis (the top), with the flow of the commit that adds this record, and
`signoff run` ran on each. The project's checks of `make signoff` ran after them, in the
same build, outside a clean clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 run
     - Working build
   * - bus register's longest wire to lane 0's pins
     - 1,302.5 um direct, 5,437.9 um with repeaters around lane 0
     - 362.3 um
   * - bus nets taken around a lane
     - up to 41 at global route
     - none
   * - station extents (registers)
     - bus register y = 34 to 1,202 um, input register y = 49 to 1,372 um, result register
       y = 711 to 1,489 um
     - inside `sum_bus`, `sum_input` and `result_register`
   * - global route of the top
     - 31 extra rounds, no overflow, 2,133,165 um
     - 2 extra rounds, no overflow, 1,931,918 um
   * - route stage's repair
     - DPL-0036 in every try
     - no DPL-0036
   * - before the ECO (its first check)
     - setup -0.881 ns, hold -0.290 ns, 100 electrical misses
     - setup -0.940 ns, hold -0.104 ns, 3 electrical misses
   * - routed wire at sign-off
     - 1,621,000 um
     - 1,635,500 um
   * - top setup and hold at sign-off
     - +0.173 and +0.101 ns
     - +0.157 and +0.102 ns
   * - lane setup and hold at sign-off
     - +0.453 and +0.064 ns
     - +0.262 and +0.040 ns
   * - flat timing, func
     - +0.173 ns (slow), +0.064 ns (fast)
     - +0.157 ns (slow), +0.040 ns (fast)
   * - `clk` port registers from the mean, slow corner
     - 0.467 ns
     - 0.815 ns (fails the 0.5 ns bar)
   * - lane views against flat timing, lane-to-lane pins
     - hold up to +0.048 ns optimistic (fails)
     - within -0.007 to +0.006 ns (passes)
   * - idle power, whole design, slow and typical
     - 6.475 and 7.497 mW
     - 6.537 and 7.598 mW
   * - busy power, whole design, slow corner
     - 63.72 mW
     - 63.63 mW
   * - end-fed drop, slow corner, VDD and VSS
     - 1.193% and 1.200%
     - 1.088% and 1.094%

The top's sign-off fails two checks::

   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.8148 ns (at most 0.5), u_sum_in/in_data[67]$_DFF_P_/CLK at 5.075, mean 4.261; 150 of 223 port registers over
           fail slew/func/typ_1p20V_25C: 152.02 ps (at most 150), u_sum_in/gain[16]$_DFF_PN0_/CLK; 5 of 2069 pins over
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 2674, recorded as 2664 (within 0.02)
   SIGNOFF FAIL bse_top (not signed off): 29 passed; failed: clocks, record

The late port registers are the 150 behind the gain gate: the input register and the gain
register, at 4.87 to 5.08 ns against a mean of 4.26 ns. The tree stage's own estimate put
the latest of them at 0.35 ns after the mean. The gain gate's tree spans the input
register at the foot of the column and the gain register among the normalizers, six levels
deep, and on the routed top the gate's output net carries 0.078 pF against the 0.034 pF
estimated, so the gate takes 0.45 ns for 0.28, and the tree below it 1.07 ns for 0.88.
Global routing foretells it: the working build's tree-stage database, globally routed with
the route stage's settings, puts the latest `clk` port register 0.700 ns after the mean on
global-route parasitics (mean 4.278 ns, latest 4.978 ns), against 0.345 ns on placement
parasitics, so the tree stage's delay chains and port-register moves, which it judges on
placement parasitics, cannot see it. The record check fails because the exceptions now
cover 2,674 endpoints, where Release 2.1 recorded 2,664, and the figures of this build are
not recorded, since it is not signed off.

The bus plan check on this build fails 209 of 14,849 items: the lane's crossings of its
window SRAMs (26 `sin_*` bits over 1,000 um, 26 bits up to 846 um on Metal3), 39 `sum_*`
inputs over 375 um and 115 over the detour bar, each through its port buffer and two
delay cells for hold across the input register's station, and one `res_*` port. The
lane's global router takes Metal5's line-to-via pitch as 0.62 um with TopMetal1 as its top
layer, and routed about 60 of the 150 sum-bus nets across window SRAM 0 up to 100 um above
their band; with Metal5's adjustment at 0 it still spread 67 of the 215 station nets,
against 99. The lane's routing is unchanged from Release 2.1 in this respect.

Every other project check that ran passed: the floorplan check, flat timing, `make
lane-view-flat`, the clock hops, the ECO correlation, TopMetal2 spacing, the strict antenna
deck, the strap meeting, the end-fed drops, the four-state reset check on the netlists,
the latency bench, the idle power with its goal, the typical-corner power and drop (78.41 mW
busy, Release 2.1 78.49 mW; end-fed 1.068% and 1.074%), and the hand-off views with their
read-back in both modes. `make lef-compare` against Release 2.1's hand-off folder passes at
both levels with 0 differences, so the outlines, pins and obstructions are Release 2.1's.

Pictures: `top_routed_2_2.png` (the routed top of this build) and `top_west_foot_2_1.png`
and `top_west_foot_2_2.png` (the west column's foot, 400 x 800 um, in Release 2.1 and in
this build).

Gain register at the foot, a trial
----------------------------------

One more trial built this commit's flow with the gain register in the input register's
region again, in a build of its own from synthesis, to shorten the gain gate's tree. At the
tree stage its `clk` port registers lay within 0.196 ns after the mean on placement
parasitics (0.345 ns in the working build), and the gain gate's tree was three levels deep
instead of six. Before the ECO the routed top stood at setup -0.813 ns, hold -0.089 ns and
18 electrical misses. The ECO's first round left the gain register's paths through the
normalizers to the bus register at -12.2 ns (`gain[1]` to `bus_data[93]`) and 155
electrical misses at the slow corner, and the trial was stopped there. The flow keeps the
gain register in the column.

CI
--

CI on a fresh clone of this record's flow commit (`cb9e5ec`) with an empty HOME passed 9 of
9 steps, 462 s of steps in about nine minutes.
