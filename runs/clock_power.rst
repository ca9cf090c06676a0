Clock power run
===============

Release 2.0 draws 16.23 mW at the slow corner while no window is searched. Its records
list four causes above 5% of that figure, all of which take every edge of `clk` while the
engine waits: each lane's free-running clock tree, the lane's port-register delay cells,
the lane's result queue, and the top's own trees. This run removes them at the structure
that makes them, and rebuilds both levels.

Causes
------

`scripts/power_by_tree.py` sums sign-off's power per instance (`power/instances.tsv` of the
idle runs) by clock tree and by kind of cell. On Release 2.0's build, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Group, one lane
     - Cells
     - Idle power
   * - tree of the ungated registers (`clk_regs`), sixteen-strength buffers
     - 65
     - 1.001 mW
   * - the tree builder's delay buffers, chains of 10 and 11 at the root
     - 53
     - 0.600 mW
   * - port-register delay cells and their drivers
     - 164
     - 0.489 mW
   * - registers (the result queue 0.43 mW of it)
     - 2,432
     - 0.505 mW
   * - repeaters on long clock wires
     - 24
     - 0.154 mW

The tree builder balanced the gated branches against the ungated ones by delaying the
ungated ones: `search_clk` passes a gate and about 1.5 ns of its own tree, and the
builder put that delay in front of every ungated branch as chains of sixteen-strength
buffers. The lane's insertion delay then reached 3.4 ns at the slow corner, the port
registers still arrived early against the gated majority, and 164 delay cells closed the
gap. The top's region trees had to reach 5.7 ns to meet the lanes.

Lane
----

The tree is now built from its loads (specification, section Clock trees). Every gate's
output gets a tree of its own, the builder's latency balancing is left out, and the
buffers go up to eight strengths. `flow/lane/clock_gates.tcl` then moves each gate up its
parent tree, deepest gates first, to the net whose arrival plus the gate's own subtree
lands nearest the mean of the parent's direct leaves, and repairs the long wires that
this makes. This was chosen over delaying the ungated leaves because it adds no cell and
shortens the insertion delay, and over a separate early trunk to the gates because the
parent tree already holds a net at every arrival that a gate needs. On the placed lane::

   clock gates: u_search_gate.u_cell subtree 1.563 ns, parent leaves 1.726 ns, ... net net6997 at 0.201 ns
   clock gates: u_buffer.u_capture_gate0.u_cell subtree 0.853 ns, parent leaves 1.620 ns, ... net clknet_0_clk at 0.672 ns
   port registers: 388 clk registers, mean 1.888 ns, earliest 1.648 ns

Port registers are held to 0.25 ns of the mean of all the lane's registers, as sign-off
measures them, and none needed a delay cell. The routed lane passes sign-off's clocks
check, port-register spread and clock-pin slew at the typical corner (at most 150 ps)
included. `make lane-clock-report` reads the slew at every pin of the tree in both modes at
all three corners: the worst is 0.440 ns at the slow corner, at a repeater's input
(`wire6950/A`), since the lane's SDC sets no clock slew limit.

The result station's queue (`queue_head`, `queue_tail`, `queue_count`) is clocked through
`u_queue_gate`, open with a record from the peak, while the queue holds one, and in reset.

Two attempts did not stand:

- A fanout split of the rotator's sum registers (two copies, one for each multiplier), aimed
  at Release 2.0's worst setup path. The lane no longer routed: global routing ended with
  24 gcells of overflow at the edges of the two-port SRAMs and in the 52 um channel between
  them, where the rotator sits. The same placement flow on Release 2.0's netlist with the
  new tree routed without overflow. The split was withdrawn, and the rotator path is no
  longer the lane's worst (below).
- The ECO's electrical repair put a slew buffer on an SRAM address net before the incremental
  route started, and the net stayed without wires (`final.tcl`: 1 net without wires). The
  repair now runs after the route starts, as the delay cells always did.

The lane ECO's own extraction read the worst hold path 34 ps better than sign-off
(`u_buffer.capture1[27]` to `u_rotator.sum_i[3]`, +0.061 against +0.027 ns at the fast
corner). Its hold repair now aims at 0.08 ns and counts hold as met above 0.035 ns, and the
routed lane gives +0.064 ns at sign-off.

Lane figures
~~~~~~~~~~~~

Release 2.0 from its Release 2.0 run, Release 2.1 from the working build of commit
`2766098` (`signoff run --record`, SIGNOFF PASS with 29 checks, record not applicable in a
recording run).

.. list-table::
   :header-rows: 1

   * - Lane figure
     - Release 2.0
     - Release 2.1 working build
   * - idle power, slow corner
     - 3.047 mW
     - 0.786 mW
   * - idle power, typical corner
     - 3.712 mW
     - 0.856 mW
   * - idle clock power, slow corner (sign-off's clock group)
     - 2.396 mW
     - 0.570 mW
   * - busy power, sustained workload, slow corner
     - 18.874 mW
     - 14.980 mW
   * - busy power, sustained workload, typical corner
     - 23.40 mW
     - 18.46 mW (`make power-typical`)
   * - clock power while busy, slow corner
     - 6.497 mW
     - 3.064 mW
   * - delay buffers and port-register delay cells
     - 53 and 164
     - 0 and 0
   * - clock insertion, slow corner
     - latest pin 3.39 ns (no mean written)
     - mean of the registers 1.886 ns, latest pin 2.68 ns
   * - setup slack, slow corner
     - +0.086 ns
     - +0.453 ns
   * - hold slack, fast corner
     - +0.015 ns
     - +0.064 ns
   * - cell area
     - 341,648 um2
     - 321,165 um2

Idle, the lane's 0.786 mW at the slow corner is the long-wire repeaters on the free tree
(0.373 mW, 28 of them eight-strength), the free tree itself (0.168 mW), the SRAMs
(0.137 mW) and the registers that still take every edge (0.069 mW).

The setup margin is set by `rin_valid` to `u_result_station.rout_data[6]`, a path from an
input port through the station's select, whose input budget is the specification's. The
worst path inside the lane no longer runs through the rotator. Hold is set by the read
capture of window SRAM 1 (`u_buffer.capture1[27]`, on the capture gate's tree) into the
rotator (`u_rotator.sum_i[3]`, on `search_clk`): the capture gate is taken from the root of
the free tree, and its leaves arrive ahead of the rotator's. Release 1.4's lane margins,
+0.495 ns and +0.047 ns, are met for hold and missed by 0.042 ns for setup, on that input
path.

Top
---

The top's tree stage now balances each region to the lane's mean register arrival, which
the lane's views stage writes (`bse_lane_slow_clock.txt`, 1.886 ns), instead of the
Liberty view's latest clock pin (2.68 ns), which would have left the top's registers
0.8 ns behind the lanes'. Three faults of the tree stage showed on the way:

- A region's mean latency was taken over the registers standing in the region, and gated
  branches cross regions: the east column's `res_data`, on the record gate in the register
  band, rose with every stage that the register band's root took. The mean is now taken
  over the registers below each root.
- A stage in front of a region's root, a four-stage delay cell and later a four-strength
  buffer, added 1.1 to 1.6 ns at once where the first branches run across the region. The
  stages now go after the root and end in a sixteen-strength buffer: a delay cell and the
  buffer for a coarse step of about 0.7 ns, the buffer alone for a fine step, each kind's
  measured delay setting its next half step. On the placed top the four regions end within
  0.05 ns of the target (4.27 ns), against a spread of 1.4 to 3.6 ns before the stages.
- The gates' own trees put their registers after the ungated ones: the input register's
  data, on the gain gate, came 0.56 ns after the mean, and `res_data` on the record gate
  0.83 to 0.99 ns, against the 0.5 ns that port registers are held to. The top's gates are
  now moved up their parent trees as the lane's are, no further than the region's root.
  `res_data` went back to the clock tree, since it holds 0.23 mW idle, under 5% of the
  new idle power. With both changes the port registers lie from -0.17 to +0.37 ns of the
  mean on the placed top. The 20 that were early sat behind one gate, which took one delay
  cell, against 111 port-register delay cells and drivers in Release 2.0.

Global routing then took the bus register's nets (`bus_data`, from the west column to
lane 0's `sin_data` pins, about 0.4 mm) around lane 0, 6 mm each. The total wire grew from
1.91 to 2.12 m, and repair on the global-route parasitics met their capacitance limit
(0.57 to 0.76 pF against 0.3 pF) with buffers that join no region. Their legalization
stopped the repair (DPL-0036) and left the parasitics inconsistent (EST-0104), so the route
stage now finishes that repair on placement parasitics and restarts the incremental route
before hold repair. A tree stage without the gate moves gave the same detours, so the gate
moves are not their cause (section Bus register detours). The routed top came to setup
+0.301 ns and hold +0.043 ns on global-route parasitics, with no DRC, and its ECO's first
round started from setup -0.624 ns, hold -0.051 ns and 103 electrical misses. Its three
rounds ended at::

   round 3: eco check func slow: setup 0.172 ns, hold 0.293 ns, electrical 1
   round 3: eco check func fast: setup 3.342 ns, hold 0.095 ns, electrical 1

On that final database `signoff run --only slack,clocks,electrical,corners` gave::

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst wire3093/X 9 (at most 8)
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.775 setup_slack_ns=0.17171 hold_slack_ns=0.09547

The port registers' spread passes at both clocks and every corner. The one miss is
`wire3093`, a repeater on the register band's root net, which drives the root's first
buffer and the eight list-entry gates that the gate moves put there. The tree stage moved
the gates after it had split the clock drivers over the fanout limit. It now moves them
first (commit `e3330fb`), and the top rebuilt from the tree stage with it gave::

   clock fanout: registers_clk drove 10 loads, now 2 buffers
   round 3: eco check func slow: setup 0.229 ns, hold 0.324 ns, electrical 1
   round 3: eco check func fast: setup 3.347 ns, hold 0.101 ns, electrical 1
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=9.775 setup_slack_ns=0.17312 hold_slack_ns=0.10066

The ECO's own check still counts one electrical miss, which sign-off does not. The route
stage's hold repair stopped on its own legalization in all four tries and left hold at
-0.203 ns on global-route parasitics, which the ECO's three rounds closed.

Whole sign-off of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full `signoff run signoff/bse_top.toml --record` ran on that top afterwards (commit
`e8caf30` holds its record)::

   figures: bench_cycles_per_cell_bin=162 synth_cells=13152 ... cell_area_um2=2.9673e+05 wire_length_um=1.621e+06 power_mw=63.724 period_ns=9.775 setup_slack_ns=0.17312 hold_slack_ns=0.10066 timed_endpoints=12160 exceptions=9 excepted_endpoints=2664 max_delays_ns=49.775
   SIGNOFF PASS bse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The 18 project steps of `make signoff` that follow the two levels' sign-off then ran on the
same build and passed, among them::

   flat func slow: setup WNS 0.173 ns, TNS 0.000 ns, hold WNS 0.080 ns, TNS 0.000 ns
   flat func fast: setup WNS 3.448 ns, TNS 0.000 ns, hold WNS 0.064 ns, TNS 0.000 ns
   flat shift slow: setup WNS 0.891 ns, TNS 0.000 ns, hold WNS 0.238 ns, TNS 0.000 ns
   flat shift fast: setup WNS 6.456 ns, TNS 0.000 ns, hold WNS 0.064 ns, TNS 0.000 ns
   PASS top Liberty against flat, slow, typ, fast: 0 port groups or ports beyond 0.010 ns

`make lef-compare` against Release 2.0's hand-off folder gave::

   PASS bse_lane: size (1240.0, 1488.0), 486 pins with 518 equal shapes, 6 obstruction rectangles, 0 differences
   PASS bse_top: size (5223.36, 1727.46), 334 pins with 367 equal shapes, 7 obstruction rectangles, 0 differences

Bus register detours
~~~~~~~~~~~~~~~~~~~~

Global route was repeated from the tree stage's database of this top and of Release 2.0's
build, with the route stage's own layers and adjustments, and each reproduced its route
log's wire length (2,133,165 and 1,905,285 um). Both start with vertical overflow at the
same place, the west column between x = 0 and 144 um just above lane 0's `sin_*` pin band
(y = 165 to 240 um). Release 2.0's clears in 9 iterations. This top's stalls from the 10th
to the 31st at 15 to 20 gcells one track over, on the rows at y = 180 to 201.6 um::

   Vertical congestion ... capacity:21 usage:22 overflow:1 bbox = (72.0, 180.0) - (79.2, 187.2)

A gcell there has 21 vertical tracks after the adjustments (9 on Metal2, 12 on Metal4), 15
under the TopMetal1 straps, about 371 across the column. The crossings of those rows, from
the guides:

.. list-table::
   :header-rows: 1

   * - Nets crossing y = 180 to 201.6 um in the west column
     - Release 2.0
     - Release 2.1 working build
   * - `bus_data` to lane 0
     - 109.5
     - 69.0 (the rest taken around lane 0)
   * - sum ports to the input register
     - 108.0
     - 105.2
   * - `u_sum_in` logic and others
     - 75.8
     - 86.2
   * - repair buffers
     - 35.2
     - 43.8
   * - clock nets
     - 11.0
     - 16.2
   * - other `sin_*` fields
     - 17.0
     - 14.0

Release 2.0 carried 360 of the 371 tracks, and this top needs about 378. The rise is spread
over the input register's gain-gate tree (64 clock nets driven in the column, against 6),
hold cells and repair buffers on the same rows, so no one change tips it. The way around
runs up the column, along the register band, down the channel between lanes 0 and 1, west
under lane 0 in its bottom 3.15 um, which its obstruction leaves open, and up to the pin
(up to 6.4 mm). The two lane abstracts have the same pins and obstructions, the route
settings are those of Release 2.0, and the halo between the column and lane 0 holds no cell
in either build.

One trial with Metal4's adjustment lowered from 0.15 to 0.05 (two more tracks a gcell in the
column) routed with no overflow in 4 iterations, no `sin_*` net over 2 mm and 1,914,480 um of
wire, with setup +0.260 ns on global-route parasitics. The route and ECO stages were then run
with that adjustment from this top's tree stage, in a build of their own, and `signoff run
--only slack,clocks,electrical,corners,routing` judged the result::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.5097 ns (at most 0.5), u_cfg_sync/list_copied$_DFF_PN0_/CLK at 4.573, mean 4.063; 1 of 223 port registers over
   figures: wire_length_um=1.6062e+06 period_ns=9.775 setup_slack_ns=0.23617 hold_slack_ns=0.093831

The detours are gone and setup rises from +0.173 to +0.236 ns, but the same tree, routed
otherwise, puts `list_copied` 0.09 ns later against the mean, over the port-register bar that
this top meets by 0.033 ns (0.467 ns). The hold repair of the route stage still stopped on
its own legalization (DPL-0036) in that trial, with 10 of 13 hold buffers placed over the
lanes, so the detours do not cause that either. The released flow keeps 0.15, and its top
passes sign-off with the detours.

The same trial showed that the bus register's flops spread from y = 34 to 1,286 um over the
column in both releases, so their wires to lane 0 run up to 1.4 mm, where the bus plan gives
up to 130 um for that segment. The bus plan check does not measure this segment.

Lane views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make lane-view-flat` on this top, with the lane views of the lane's working build, fails
the 10 ps bar on hold at two lane-to-lane pins and passes it everywhere else (setup at every
pin and corner within +0.007 ns optimistic, hold from the top and from the ports never
optimistic)::

   slow hold views, clk launch from lane: 645 pins, view minus flat -0.007 to +0.048 ns, most at u_lane1/sin_data[85] (flat 2.709 ns): FAIL: 6 pins over 10 ps
   typ hold views, clk launch from lane: 645 pins, view minus flat -0.006 to +0.025 ns, most at u_lane1/sin_data[85] (flat 1.602 ns): FAIL: 3 pins over 10 ps
   fast hold views, clk launch from lane: 645 pins, view minus flat -0.004 to +0.014 ns, most at u_lane1/sin_data[85] (flat 0.987 ns): FAIL: 3 pins over 10 ps

The pins over 10 ps are `sin_data[85]` (+0.046 to +0.048 ns at the slow corner) and
`sin_data[67]` (+0.013 to +0.014 ns) of lanes 1 to 3, driven by the upstream lane's
`sout_data[85]` and `sout_data[67]`. Their output buffers (`sg13g2_buf_4`) stand 301 um
west of the east edge, against 70 to 90 um for their neighbours (`sout_data[84]`,
`sout_data[66]`). A clock-to-output arc holds one delay for the buffer and that wire, and
the arc's table, taken at the lumped load, is later than what flat timing gives the buffer
behind the wire's resistance. The least flat hold slack at these pins is 1.204 ns at the
slow corner and 0.395 ns at the fast corner (`u_lane3/sin_data[67]`), so the optimism
hides no failure. The lane's placement of these two buffers was not changed in this
release.

Idle power
----------

`signoff/bse_top_idle.toml` now carries this release's goal, at most half of Release 2.0's
16.225 mW at the slow corner (8.11 mW). On the top's working build above, with each lane at
its working build's idle power (`-D lane_report`), the runs of `make power-idle` gave::

   bse_top_idle, slow:     PASS  goals        4 of 4 items passed
                           figures: ... cell_area_um2=2.9017e+05 power_mw=6.4798
   bse_top_idle, typical:  figures: power_mw=7.5025
   PASS the top counted each bse_lane at 0.7855 mW, the lane run gave 0.785521 mW

The whole design draws 6.480 mW idle at the slow corner, 39.9% of Release 2.0's, and
7.503 mW at the typical corner (Release 2.0: 19.804 mW). The top's own cells draw 3.34 mW
of it (Release 2.0: 4.04 mW):

.. list-table::
   :header-rows: 1

   * - Top's own cells, idle, slow corner
     - Release 2.0
     - Release 2.1 working build
   * - repeaters on long clock wires
     - 0.789 mW
     - 1.085 mW
   * - registers
     - 1.179 mW
     - 0.719 mW
   * - region trees (west, east, north, register band)
     - 0.650, 0.317, 0.142, 0.141 mW
     - 0.321, 0.402, 0.255, 0.203 mW
   * - lane pins' tree, `hclk` trees
     - 0.126, 0.110 mW
     - 0.127, 0.105 mW
   * - port-register delay cells and drivers
     - 0.432 mW (111 cells)
     - 0.001 mW (1 cell)

On the rebuilt top the same power runs gave 6.475 mW idle at the slow corner and 7.497 mW
at the typical corner.

The sustained workload (`signoff run --only power`, each lane at its own sign-off run's
power) draws 63.72 mW at the slow corner on both tops, against Release 2.0's 79.91 mW.
Taken over the 742 us of that run (1,152 cell-bins), a window's search at `BIN_COUNT` 32
(4,096 cell-bins) costs 168 uJ (Release 2.0: 211 uJ), and the window average at the slow
corner (specification, section Power) is 7.80 mW (17.77 mW). On the rebuilt top, `make
power-typical` (each lane at its typical power) gave 78.49 mW busy for the whole design and
18.46 mW for a lane at the typical corner (Release 2.0: 99.01 and 23.40 mW); a window's
search costs 207 uJ there (261 uJ), and the window average with 7.497 mW idle is 9.13 mW
(21.72 mW).

The repeaters on long clock wires are now the largest single cause: 1.085 mW, 16.7% of
the whole design's idle power, most of them on the wires from the region roots to the gates
that the tree stage moved up (the list-entry gates from the register band's root, the
input gates from the west root). The regions' stages after the roots, 0.7 ns each, are
inside the region trees' figures.
