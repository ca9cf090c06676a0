Integration notes
=================

Sembabule-BSE is delivered as a hard macro, `bse_top`, that contains four placed and
routed `bse_lane` partitions. The chip instantiates `bse_top` once, between the
correlator bank on its west side and the navigation processor on its east side, with
the AHB-Lite fabric reaching it from the north. The layout of the lanes is part of
`bse_top.gds`, and the views of `bse_lane` serve flat timing and checks inside the block.

Figures below name the run that made them, as listed in Runs. Figures marked
"read-back" come from `make handoff-readback` on the views of the Release 1.2 run,
unless a table names the Release 1.1 run. The Release 1.3 run rebuilt the same views, equal
but for the dates in the GDS and SPEF headers, and its read-back gave the same results.
They are kept in the tables and are refreshed with each release build.

Hand-off views
--------------

`make handoff` writes every view under `build/handoff/`. None of them is kept in the
repository, because each is rebuilt from the committed sources. The top's views come
from the top's own database, whose grid stage runs the straps to both die edges (Power).
Those of Release 1.4 came from its status handshake ECO; those of Releases 2.0 and 2.1 from
the rebuilt top, whose LEF equals Release 1.4's. The top's Liberty views are an early and a late view for
each mode and corner, written from flat timing with sign-off's 5% OCV (Port timing of the Liberty
views). The lane's Liberty view is written by the timing model in a session with that
corner alone, from an SDC without a driving cell on the clock port. Since Release 2.1 its
input checks are tables over clock and data slew and its clock-to-output arcs tables over
clock slew and load, both with the derates of the lane's constraints (Lane view derate run). Every Liberty view gives VDD and VSS as `pg_pin` groups (primary power and
ground, with a `voltage_map` at the corner's supply), and every signal pin names both
as its related supplies. The supply pins are added when the views are copied into
`build/handoff/`, so the lane views that the top's own build reads keep VDD and VSS as
plain pins and the top rebuilds as before. The views stage adds antenna data to each
abstract LEF from the routed DEF of its level.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - `bse_top.gds`, `bse_lane.gds`
   * - abstract
     - `bse_top.lef`, `bse_lane.lef`
   * - timing
     - `bse_top_<corner>_early.lib` and `bse_top_<corner>_late.lib` for func mode, `bse_top_shift_<corner>_early.lib` and `bse_top_shift_<corner>_late.lib` for shift mode, and `bse_lane_<corner>.lib`, for each of the slow, typical and fast corners
   * - netlist
     - `bse_top.v`, `bse_lane.v`
   * - parasitics
     - `bse_top_<corner>.spef`, `bse_lane_<corner>.spef`
   * - constraints
     - `bse_top.func.sdc`, `bse_top.shift.sdc`, `bse_lane.func.sdc`, `bse_lane.shift.sdc`, each written by the timer from the block's own constraints once the tree is built, with every port budget resolved to its reference pin
   * - port budgets
     - the SDC (Port budgets below), and for the lane the Lane port budgets and floorplan

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Origin
     - Signal pins
     - Supply pins
   * - `bse_top`
     - 5223.36
     - 1727.46
     - 0, 0
     - 332, on Metal4 (north) and Metal5 (west, east), 0.20 x 1.00 um
     - VDD (17 straps) and VSS (18 straps) on TopMetal2
   * - `bse_lane`
     - 1240.00
     - 1488.00
     - 0, 0
     - 484, on Metal4 (north) and Metal5 (west, east), 0.30 x 1.20 um
     - VDD and VSS, 17 straps each on TopMetal1

No pin stands on the south edge of either level. Positions are pin centres, from the
LEFs.

.. list-table:: Pins of bse_top
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - `sum_valid`, `sum_beat`, `sum_epoch`, `sum_data`
     - west
     - Metal5
     - y 59.22 to 184.38, on a 0.84 um pitch
   * - `res_valid`, `res_data`, `res_last`
     - east
     - Metal5
     - y 716.10 to 770.70, on a 0.84 um pitch
   * - `clk`, `rst_n`, `test_mode`, `scan_en`
     - north
     - Metal4
     - x 2600.16 to 2605.92
   * - `hclk`, `hresetn`, `hsel`, `haddr`, `htrans`, `hwrite`, `hsize`, `hwdata`, `hready`, `hreadyout`, `hresp`, `hrdata`
     - north
     - Metal4
     - x 4483.20 to 4650.24, in this order
   * - `scan_in`, `scan_out`
     - north
     - Metal4
     - x 768.00 to 4561.92

The west and east ports stand at the heights of the lane pins that carry the same
fields (Bus plan, section Top ports). Three test ports are long nets. In the slow Liberty view
`test_mode` presents 0.78 pF, `scan_en` 0.27 pF and `scan_in` up to 0.25 pF, and every
other input at most 40 fF (`hclk`), as the slow views of the Release 1.2 run give them
(port net and pin loads).

Routing over the block
----------------------

Signals inside the block use Metal2 to Metal5. TopMetal1 carries the lanes' and the
top's supply straps, and TopMetal2 the top's. The LEF of `bse_top` obstructs Metal1 to
TopMetal2 over the whole outline above y = 4.475 um, so the chip can route nothing
over the block. The strip below it is free in the LEF, and the GDS holds no metal
there (read-back), so chip wires may use it. The supply straps cover 20.2% of the
outline on TopMetal2, and the LEF does not offer the rest.

The pins overlap the obstructions, as in the lane abstract that the top was routed
with. Away from its pins the block's metal stays at least 0.27 um inside the outline
(Metal2 to Metal4 on the west and north edges), which is more than the kit's spacing of
0.24 um for these layers, so chip wires may run up to the outline.

Power
-----

The chip feeds the block only through the TopMetal2 straps of `bse_top`, which are its
supply pins. They are 10 um wide and run east to west over the whole die, from the west
edge (x = 0) to the east edge (x = 5223.36 um). VSS straps start at y = 7 um and VDD
straps at y = 27 um, each on a 100 um pitch, so each VSS and VDD pair is 10 um apart and
the pairs are 70 um apart. The northmost strap (VSS at 1707 um) lies over the north band.
There are 18 VSS and 17 VDD straps, and the LEF gives each as a pin rectangle that ends
on both edges.

The chip can route nothing over the block (Routing over the block), so it meets each
strap at its two ends. A chip TopMetal2 strap of the same width continues each strap
outward from the edge, with its lower and upper edges on the block strap's (for example
y = 7 to 17 um for the southmost VSS strap), so that the two form one rectangle. Each such
pair of chip straps stays 10 um apart, and each chip strap must keep 5 um to every other
TopMetal2 line beside it over 50 um (TM2.bR). A scratch layout in which a 100 um chip
strap continues every strap end passes the kit's DRC deck on TopMetal1, TopVia2 and
TopMetal2 and the project's TopMetal2 spacing check (`make top-strap-meeting`). The kit's
deck did not flag two wide chip straps moved to 4 um apart, so TM2.bR between chip
straps rests on the spacing check, which did. A chip strap that is wider than the block's
strap may grow into the 10 um gap of its pair by no more than 5 um for the two straps
together. The straps are 7 um from the south edge and 10.46 um from the north edge.

The chip must feed both ends of every strap. Fed from one edge alone, the drop of the
worse rail reaches 2.902% with the lane's (west edge only) or 2.815% (east edge only),
against 1.854% from both (Strap ECO run), which leaves almost nothing for the chip's grid.
The straps cover 20.3% of the outline on TopMetal2, below the kit's minimum global
density of 25% (TM2.c), and the block obstructs TopMetal2 for the chip, so the chip's own
TopMetal2 must bring the die to 25%.

Inside the block the straps drop vias onto the lanes' TopMetal1 pins (2.2 um wide,
75.6 um pitch) and onto the top's own TopMetal1 straps (2.2 um, 37.8 um pitch) in its
regions. Each lane carries its grid down through horizontal Metal5 straps to the Metal1
rails, and its Metal5 straps cross the SRAMs' Metal4 supply pins (Sembabule-BSE
specification, section Power).

.. list-table:: Supply figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - TopMetal2 spacing (`make tm2-spacing`)
     - 70 shapes, 2,380 wide pairs side by side, none closer than 5 um
     - Release 1.2 run
   * - strap meeting (`make top-strap-meeting`), a 100 um chip strap on each of the 70 strap ends
     - 140 shapes, 3,570 wide pairs, none closer than 5 um; the kit's deck on TopMetal1, TopVia2 and TopMetal2, 0 markers
     - Release 1.2 run
   * - static drop inside the lane, VDD and VSS, slow corner
     - 1.407% (15.2 mV) and 1.390% (15.0 mV), limit 1.5%
     - Release 1.3 run
   * - static drop inside the top, pins as ideal sources, worse rail, slow corner
     - 0.099% (1.07 mV), limit 1.5%
     - Release 1.3 run
   * - static drop inside the top, fed at the 70 strap ends alone, VDD and VSS, slow corner
     - 0.427% (4.62 mV) and 0.436% (4.71 mV)
     - Release 1.3 run
   * - the same with the lane's 1.407% added
     - 1.834% and 1.843%, of the 3% allowed per rail
     - Release 1.3 run
   * - the same at the typical corner, with the lane's 1.415%
     - 1.845% and 1.854% (top 0.429% and 0.438%)
     - Release 1.3 run
   * - power of the sustained workload, slow corner
     - 21.3 mW a lane, 91.4 mW for the block with its four lanes
     - Release 1.3 run
   * - power of the sustained workload, typical corner
     - 26.4 mW a lane, 113.3 mW for the block with its four lanes
     - Release 1.3 run

Sign-off takes each level's supply pins on their highest layer as ideal sources at the
slow corner's 1.08 V, over their full length, and draws the power of the sustained
workload at that corner. At the top each lane adds the power of its own run. Since the
chip feeds the straps only at their ends, `make top-ir-end-fed` measures the top again with
a 10 um square source at each end of each strap and nothing else, at the same power and
with the kit's sheet resistances, and adds the lane's own drop. `make
top-ir-end-fed-typical` does the same at the typical corner from power runs of its own.
The worst node is at the middle of the row, inside lane 1, where the solver draws each
lane's current at its TopMetal1 pins. Whatever the chip's grid loses before the strap ends
adds to these figures, and it must fit in the 1.157% of the 3% that the block leaves on
the worse rail at the slow corner.

Clocks and resets
-----------------

`clk` is the correlator's 102.3 MHz clock, shared with the correlator bank, so the sum
stream is synchronous to it. `hclk` is the fabric's clock, at most 50 MHz and at least 11 MHz (Interface, ports table). The two are asynchronous
and the block contains every synchronizer that it needs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func (ns)
     - Period, shift (ns)
     - Uncertainty, setup and hold (ns)
     - Mean arrival at the registers, slow and fast (ns, Release 2.1 run; Release 2.0 run in brackets)
   * - `clk`
     - 9.775
     - 40.0
     - 0.29, 0.05
     - 4.016, 1.673 (5.604, 2.262)
   * - `hclk`
     - 20.0
     - 40.0
     - 0.6, 0.05
     - 1.316, 0.527 (1.816, 0.727)

The mean arrival is the block's own clock insertion from the port, as sign-off reads it at
the top's registers with an `sg13g2_buf_4` on the clock port. The Liberty views carry the
earliest and latest insertion at every register of both levels, with 5% OCV, as
`min_clock_tree_path` and `max_clock_tree_path` arcs on `clk` and `hclk`, which a chip clock
tree can balance the block's clock pins against.

`rst_n` may be asserted at any time and is synchronized inside. The core leaves reset
on the fourth rising edge of `clk` after `rst_n` rises, which takes no beat (the next edge
takes one). `hresetn` must be released
synchronously to `hclk`, as AHB-Lite defines it. Each reset must be held low for at
least 5 `hclk` periods (100 ns at 50 MHz) with both clocks running (Interface, section Resets),
which covers the other domain's synchronizers (Sembabule-BSE specification, section
Resets). No port
takes a transfer while the logic behind it is in reset.

Port budgets
------------

The SDC gives each port a share of its clock period. Every budget counts from the clock
arrival at the register of the block that is nearest the mean arrival (the reference
pin that `at_mean_arrival` picks), not from the clock port, so the insertion in the
table above cancels at the boundary. Inputs are driven by an `sg13g2_buf_4` and outputs
load 20 fF. The block's own SDC finds its reference pins through the sign-off tool's SDC
helper. The hand-off SDCs hold the pins that it found and read no other file.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, max and min (ns)
     - shift, max and min (ns)
   * - `sum_*` inputs
     - `clk`
     - 3.9, 0.0
     - 16.0, 0.0
   * - `res_*` outputs
     - `clk`
     - 4.9, 0.0
     - 20.0, 0.0
   * - AHB-Lite inputs (`hsel`, `haddr`, `htrans`, `hwrite`, `hsize`, `hwdata`, `hready`, `hresetn`)
     - `hclk`
     - 9.0, 0.0
     - 16.0, 0.0
   * - AHB-Lite outputs (`hreadyout`, `hresp`, `hrdata`)
     - `hclk`
     - 9.0, 0.0
     - 20.0, 0.0
   * - `test_mode`, `scan_en`, `scan_in` but chain 3
     - `clk`
     - 3.91, 0.0
     - 16.0, 0.0
   * - `scan_out` but chain 3
     - `clk`
     - 4.8875, 0.0
     - 20.0, 0.0
   * - `scan_in[3]`, `scan_out[3]`
     - `hclk`
     - 8.0, 0.0 in and 10.0, 0.0 out
     - 16.0, 0.0 in and 20.0, 0.0 out
   * - `rst_n`
     - none
     - at most 9.775 from the port, hold not checked
     - as func

The words between `clk` and `hclk` cross in held registers behind four-phase
handshakes, so hold is not checked between the clocks and the skew of each word is
bounded by one `clk` period (9.775 ns). In func mode `test_mode` and `scan_en` are held
at 0, and in shift mode at 1.

Port timing of the Liberty views
--------------------------------

The top's Liberty views are written from flat timing of both levels, from the sign-off
netlists and SPEFs with sign-off's 5% OCV on cell and net delays, one session for each
mode and corner (`make top-timing-views`, or `top-timing-views-func` and
`top-timing-views-shift` for one mode). Each mode and corner has two files. The late view
(`bse_top_<corner>_late.lib`) holds the latest clock to output of each output, and the
early view (`bse_top_<corner>_early.lib`) the earliest. Both hold the same input checks,
the largest setup (or recovery) and hold (or removal) that any path from the port asks,
so either file gives a safe input check. `hresetn` and `rst_n` have recovery and removal
arcs, every other input setup and hold arcs. The tables are indexed by the clock pin's
transition (0.02 to 0.8 ns) and the data pin's transition (0.01 to 1.0 ns) for checks,
and by the clock pin's transition and the external load (0 to 0.32 pF) for outputs. Each
input pin's capacitance is that of its port net at the corner, wire and pin loads
together. Outputs have a capacitance of 0, since their tables already start at the
external load. The clock pins carry the earliest and latest insertion at the registers as
`min_clock_tree_path` and `max_clock_tree_path`.

The views count each input's own port-net wire on top of the reader's lumped load, so
every hold and removal check is raised by its port net's early wire delay, and every
setup, recovery and earliest output by that of the clock port net. A margin of 2 ps
covers what remains between a lumped and a distributed driver load, since the read-back
found at most 1.8 ps of optimism without it (earliest `hrdata[31]`, slow corner). The
ports `scan_en`, `test_mode`, `htrans[0]` and `hwdata[31:16]` have no arc, because no
path is timed from them in func mode.

The shift views (`bse_top_shift_<corner>_early.lib` and `bse_top_shift_<corner>_late.lib`)
are written in the same way with both clocks at 40 ns and `test_mode` and `scan_en` at 1.
Their library names carry the mode as well (`bse_top_shift_slow_late`, for example), while
the cell is `bse_top` in both modes, so a chip reads the shift views only where it times
shift mode. They have the same pins and table indices as the func views. Every arc but those
of `rst_n` equals its func counterpart to within 0.2 ps at every corner (Shift views run),
because the kit's scan flops check setup and hold at D whatever the value of SCE, and the
clock insertion is the same in both modes. In test mode `rst_n` bypasses `u_reset_sync` and
reaches the enable of the clock gate in `u_sum_in` through the reset multiplexers. Its
latest check is therefore a setup arc at that gate, 5.755 ns at the slow corner where the
func view asks -1.736 ns of recovery, and its setup and removal arcs have tables for both
edges. The ports without an arc are those of func mode.

Two paths of shift mode have no arc in the shift views. In test mode `rst_n` also clears the
`hclk` side of both transfers (through `u_cfg_sync.u_hclk_handshake_reset_mux`), and
`hresetn` clears the `clk` side (through `u_cfg_sync.u_clk_handshake_reset_mux`). Each runs
from a port that is timed against one clock to registers of the other. The block's shift
SDC bounds them by a maximum delay from the port (9.775 ns from `rst_n`, 40 ns from
`hresetn`), since the tester pulses both resets with the clocks held (Test). An arc of a
Liberty view is a check against one clock pin and cannot carry such a bound, so the views
time each reset port against its own clock only, and flat timing in shift mode
(`make flat-timing`) holds the two paths. At the slow corner the worst of them takes 3.07 ns
from `rst_n` and 2.30 ns from `hresetn`, with 6.37 ns and 20.02 ns of slack (Shift views run).

The chip reads both files of a corner, the early one with `read_liberty -min` and the
late one with `read_liberty -max` (OpenSTA and OpenROAD). Since the arcs hold the 5% OCV
already, the chip sets its derates to 1.0 on the block's instance and applies its own
OCV to its own cells, nets and clock up to the `clk` and `hclk` pins. A second derate on
the block only adds pessimism, about 5% of each path (0.33 ns on the latest `res_*` at the
slow corner). In shift mode it reads the two shift views of the corner in the same way.

The read-back (`make handoff-readback`) times the pair in a one-instance wrapper and, with
the same constraints, the flat netlists and SPEFs, port by port, at the slow, typical and
fast corners, once in each mode with that mode's periods and values of `test_mode` and
`scan_en`. Each port has a budget of 0 from the clock port's edge, no uncertainty, an
`sg13g2_buf_4` driver on every input and clock port and a 20 fF load. Setup and hold are
what the port asks of an input, and clock to output is what it gives. The step fails where
a view asks less, gives a latest output sooner or an earliest output later than flat
timing by more than 10 ps, or where a port is timed on one side only. The results of each
mode go to their own folder under `READBACK_OUT` (`ports` and `ports_shift`), and a failure
in either mode fails the step, as does a view whose library name is of the other mode.
`READBACK_SHIFT_EARLY_LIB` and `READBACK_SHIFT_LATE_LIB` name the shift pair. Run on the
Release 1.1 views (`READBACK_EARLY_LIB` and `READBACK_LATE_LIB` set to them), it fails in
all 16 groups at every corner, with the earliest `hrdata` 6.26 ns late and `sum_*` setup
0.39 ns optimistic at the slow corner. Given the func views under shift names, the shift
read-back fails at `rst_n` setup, which they leave 7.491 ns optimistic at the slow corner
(Shift views run).

.. list-table:: Limiting port of each group, flat and view (ns), Release 1.2 run
   :header-rows: 1

   * - Ports and figure
     - Slow, flat
     - Slow, view
     - Typical, flat
     - Typical, view
     - Fast, flat
     - Fast, view
   * - `sum_*` setup
     - -0.028
     - -0.026
     - -0.154
     - -0.152
     - -0.219
     - -0.217
   * - `sum_*` hold
     - 3.514
     - 3.518
     - 2.255
     - 2.259
     - 1.554
     - 1.557
   * - AHB-Lite inputs, setup or recovery
     - 2.073
     - 2.073
     - 1.188
     - 1.189
     - 0.670
     - 0.672
   * - AHB-Lite inputs, hold or removal
     - 1.223
     - 1.230
     - 0.776
     - 0.782
     - 0.525
     - 0.530
   * - `rst_n` recovery
     - -2.148
     - -2.147
     - -1.441
     - -1.440
     - -1.042
     - -1.040
   * - `rst_n` removal
     - 3.030
     - 3.034
     - 1.960
     - 1.963
     - 1.376
     - 1.379
   * - `scan_in` setup
     - -1.007
     - -0.983
     - -0.635
     - -0.615
     - -0.423
     - -0.406
   * - `scan_in` hold
     - 3.981
     - 4.003
     - 2.461
     - 2.496
     - 1.726
     - 1.729
   * - `res_*` clock to output, latest
     - 6.544
     - 6.546
     - 4.035
     - 4.037
     - 2.648
     - 2.649
   * - `res_*` clock to output, earliest
     - 4.918
     - 4.917
     - 3.044
     - 3.042
     - 2.010
     - 2.008
   * - `hrdata` clock to output, latest
     - 9.508
     - 9.513
     - 5.574
     - 5.578
     - 3.410
     - 3.413
   * - `hrdata` clock to output, earliest
     - 2.510
     - 2.509
     - 1.567
     - 1.566
     - 1.040
     - 1.038
   * - `hreadyout`, `hresp`, latest
     - 2.831
     - 2.836
     - 1.742
     - 1.746
     - 1.136
     - 1.139
   * - `hreadyout`, `hresp`, earliest
     - 2.451
     - 2.451
     - 1.511
     - 1.510
     - 0.990
     - 0.988
   * - `scan_out` clock to output, latest
     - 7.369
     - 7.371
     - 4.566
     - 4.568
     - 3.016
     - 3.017
   * - `scan_out` clock to output, earliest
     - 3.144
     - 3.144
     - 1.989
     - 1.988
     - 1.348
     - 1.345

No port of any group is optimistic at any corner. The largest pessimism is 83 ps, at
`scan_in[1]` setup (slow corner), whose unbuffered 249 fF port net gives its wire delay
once more to the setup check. Every other port is within 42 ps, most within 7 ps. The
views are judged at the read-back's driver and load only, and their other table points
come from the same sweep.

The Shift views run wrote the views of both modes from the Release 2.1 netlists and SPEFs.
Its func views are identical to those of Release 2.1, and so is their read-back, with no
port optimistic by more than 10 ps and the largest pessimism 38 ps at `scan_in[1]` setup
(slow corner). In shift mode no port is optimistic by more than 3 ps at any corner
(`scan_in[1]` hold, slow corner), and the largest pessimism is again 38 ps at `scan_in[1]`
setup.

.. list-table:: Limiting port of each group in shift mode, flat and view (ns), Shift views run
   :header-rows: 1

   * - Ports and figure
     - Slow, flat
     - Slow, view
     - Typical, flat
     - Typical, view
     - Fast, flat
     - Fast, view
   * - `sum_*` setup
     - 0.807
     - 0.808
     - 0.334
     - 0.335
     - 0.081
     - 0.083
   * - `sum_*` hold
     - 2.880
     - 2.883
     - 1.865
     - 1.869
     - 1.294
     - 1.297
   * - AHB-Lite inputs, setup or recovery
     - 2.470
     - 2.471
     - 1.454
     - 1.455
     - 0.867
     - 0.869
   * - AHB-Lite inputs, hold or removal
     - 0.879
     - 0.884
     - 0.543
     - 0.547
     - 0.354
     - 0.357
   * - `rst_n` setup
     - 5.755
     - 5.755
     - 3.214
     - 3.216
     - 1.810
     - 1.812
   * - `rst_n` removal
     - 3.792
     - 3.796
     - 2.423
     - 2.426
     - 1.631
     - 1.633
   * - `scan_in` setup
     - -0.340
     - -0.317
     - -0.221
     - -0.202
     - -0.145
     - -0.128
   * - `scan_in` hold
     - 3.339
     - 3.343
     - 2.104
     - 2.107
     - 1.429
     - 1.432
   * - `res_*` clock to output, latest
     - 6.339
     - 6.341
     - 3.839
     - 3.841
     - 2.438
     - 2.439
   * - `res_*` clock to output, earliest
     - 4.436
     - 4.435
     - 2.756
     - 2.754
     - 1.820
     - 1.818
   * - `hrdata` clock to output, latest
     - 9.722
     - 9.725
     - 5.641
     - 5.643
     - 3.417
     - 3.419
   * - `hrdata` clock to output, earliest
     - 2.403
     - 2.402
     - 1.473
     - 1.472
     - 0.952
     - 0.950
   * - `hreadyout`, `hresp`, latest
     - 2.243
     - 2.246
     - 1.375
     - 1.376
     - 0.884
     - 0.885
   * - `hreadyout`, `hresp`, earliest
     - 1.919
     - 1.919
     - 1.174
     - 1.172
     - 0.762
     - 0.760
   * - `scan_out` clock to output, latest
     - 7.645
     - 7.647
     - 4.668
     - 4.670
     - 3.023
     - 3.024
   * - `scan_out` clock to output, earliest
     - 2.802
     - 2.801
     - 1.703
     - 1.702
     - 1.106
     - 1.104

Bus plan
--------

The sum bus (150 bits) and the result chain (65 bits) run on Metal5 through every lane
as feedthroughs and straight across the 20.16 um channels, one register station in each
lane. The top's input register stands beside the `sum_*` ports, its bus register beside
lane 0's `sin_*` pins and its result register between lane 3's `rout_*` pins and the
`res_*` ports, each in a region of its own, and every lane output is driven by a buffer
at the lane's east edge. The Bus plan lists every station, segment, layer and
feedthrough pin, and `make top-bus-plan-routed` measures every segment of the routed top
and of the routed lane against it. The chip sees only the west and east ports, whose
heights follow the lane pins. In Release 2.2's working build the check passes the
stations, the channels (longest wire 21.36 um), the bus register's wires to lane 0 (up to
362 um against 375 um) and the result register's wires from lane 3, and fails the lane's
crossings of its window SRAMs, the `sum_*` inputs with their hold cells and one `res_*`
port (Bus plan run).

Antenna data
------------

The views stage writes, for every signal pin of each abstract LEF, the metal area of
the pin's net inside the block on each layer (`ANTENNAPARTIALMETALAREA`), the gate area
that the net reaches (`ANTENNAGATEAREA`, with `ANTENNAMODEL OXIDE1`) and the diffusion
area of its drivers and diodes (`ANTENNADIFFAREA`), taken from the level's routed DEF
and the cells' LEFs. The top was routed against the lane LEF with these areas, so its
repair and sign-off's check judge the nets that cross a lane edge.

The diffusion of an output is written without a layer, and a router's checker counts it
on every layer, while the block's driver joins the pin only on the pin's own layer
(Metal4 on the north edge, Metal5 on the west and east edges). A chip gate that a block
output drives on a lower layer should therefore get its own diode, as the top gives each
of its gates that a lane output drives.

.. list-table:: Antenna data of the LEFs (read-back of the Release 1.1 run's views)
   :header-rows: 1

   * - Level
     - Signal pins
     - Inputs with a gate area
     - Pins with a diffusion area
     - Pins with metal area only
   * - `bse_top`
     - 332
     - 195 of 212
     - 127
     - 17, the unread `htrans[0]` and `hwdata[31:16]`
   * - `bse_lane`
     - 484
     - 262 of 263
     - 223 (every output, 2 inputs)
     - 1, the unread `cfg_bin_count[5]`

The kit's antenna deck, made stricter so that a driver joined only on a higher metal
protects nothing, runs on the top's GDS with its four lanes (`make top-antenna-strict`). It
found no marker in the Release 1.1 run. The router's checker reads an SRAM data input up to
5% and a cell input about 1% under this deck, so both levels put a diode at every routed
pin above 90% of a limit. A chip that routes over the block's pins should keep a like
margin on the nets that it adds.

SRAM models
-----------

Each lane holds two `RM_IHPSG13_1P_1024x64_c2_bm_bist` and two
`RM_IHPSG13_2P_256x32_c2_bm_bist`. The flow and flat timing read the kit's SRAM
Liberty files, which exist at all three corners. The fast models are characterized at
-55 C while the standard cells' fast corner is at -40 C, so the fast-corner figures pair
the two temperatures.

.. list-table::
   :header-rows: 1

   * - Model
     - Kit SRAM library
     - Flow platform's library
   * - `RM_IHPSG13_1P_1024x64_c2_bm_bist`
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m55C
     - the same three, except one `max_capacitance` written as 6.4e-14 where the kit has 0.064 pF
   * - `RM_IHPSG13_2P_256x32_c2_bm_bist`
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m55C
     - none

The lane's setup and hold figures rest on the slow and fast SRAM models, and so do the
top's sign-off and flat timing wherever a path starts or ends at an SRAM inside a lane.
The power and static drop figures rest on the typical models (7.17 mW of the lane's
26.4 mW is the SRAMs', Lane sign-off run). The port figures of the Liberty views and of
flat timing above do not pass through an SRAM, since every port of `bse_top` meets a
register of the top.

Address map
-----------

The block decodes `haddr[11:0]`, so the fabric gives it a 4 KB region. The registers
are listed in the Interface document, section Registers.

Software sequence
-----------------

1. Write `NORM`, `WINDOW`, `BIN_COUNT`, `BIN_START` and `BIN_STEP`.
2. Write `CTRL` with `ENABLE` and `BIN_COMMIT` set.
3. Wait for `STATUS.ENABLED`.
4. After each window, read `STATUS` for `LAST_WINDOW` and the flags, then
   `TOP_POWER` and `TOP_INFO`. A changed `LAST_WINDOW` between the first and the last
   read means that the list was replaced during the reads.

To change the bin set, write the three `BIN_*` registers and then `CTRL` with
`BIN_COMMIT` set. The new set applies from the window that is searched after the
next window closes.

Test
----

`test_mode` and `scan_en` must be 0 in functional operation. In test, `test_mode` 1
lets `rst_n` reach the core registers directly. Scan chains 0 to 3 are the top's own
(0 to 2 in `clk`, 3 in `hclk`), and chains `4 + 4k` to `7 + 4k` are in lane `k`.
Shift mode runs both clocks at 40 ns.

In test mode the tester applies every reset with the clocks held (Interface, section
Test), since a reset pulsed with the clocks running can change a transfer's registers at a
clock edge there.
With `test_mode` 1 and `scan_en` 0 it stops `clk` and `hclk` low, and at least 10 ns
after the last rising edge of either it pulls `rst_n` low, with `hresetn` where the
register file is to be cleared as well. The reset stays low for at least 100 ns and needs
no clock edge, since every register with a clear is cleared from the port through the
reset multiplexers. Both clocks stay low for at least 40 ns after the last reset rises and
may then start in either order. The first rising edge of each clock is then its domain's
first edge out of reset, with no synchronizer delay, and a beat on the first `clk` edge is
counted as an epoch. The held words of the two transfers and the SRAM contents have no
clear and are not read before they are loaded again. `test_mode` may change only while
both resets are high, once `rst_n` has been high for four `clk` edges and `hresetn` for
one `hclk` edge. The bench runs `+test=reset_held` and `+test=reset_held_core` apply this
sequence from power-up and in mid-traffic. In test mode either reset also clears both sides
of the configuration and status transfers, and after `rst_n` alone `STATUS.CORE_RESET` is set
on the first rising edge of `hclk`.

Read-back
---------

`make handoff-readback` reads the views as a chip would, from `HANDOFF_DIR` (default
`build/handoff`), and fails on any failed check, missing file or unread report.

.. list-table:: Read-back of the Release 1.2 run's views
   :header-rows: 1

   * - Check
     - Result
   * - LEF, Liberty (three corners) and netlist pins of each level, linked as one instance in OpenROAD and placed in a die
     - pass, with 332 signal pins at the top and 484 at the lane, none unmatched, and VDD and VSS joined
   * - `bse_lane` LEF and Liberty under the top's netlist
     - pass, with four instances and no open input (`stat_busy` is connected nowhere)
   * - each level's Liberty in its wrapper under the chip's own clocks, and the lanes under the top's netlist, SPEF and functional SDC, in OpenSTA at three corners
     - pass, with timed paths through every port group, no SDC object unmatched and every loaded net of the top's SPEF annotated
   * - GDS top cell and bounding box against the LEF's SIZE and ORIGIN
     - pass at both levels
   * - each LEF pin against a GDS pin shape (datatype 2) and a label (datatype 25) of its name, layer and place
     - pass at both levels, with no GDS pin shape outside a LEF pin
   * - every GDS metal shape under a LEF obstruction or pin of its layer
     - pass at both levels
   * - antenna data on every LEF signal pin
     - pass at both levels (Antenna data)
   * - the top's early and late Liberty views against flat timing at every port, three corners, in func and shift modes
     - pass, no port optimistic by more than 10 ps in either mode (Port timing of the Liberty views, shift mode from the Shift views run)
   * - VDD and VSS of the lane's views and the top's func views
     - pass, taken as power and ground by OpenSTA and OpenROAD, `pg_type` and `voltage_map` as the LEF's POWER and GROUND pins and the corner's supply, both related supplies on every signal pin

Not checked
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - the top's Liberty views away from the read-back's driver and load
     - the other table points come from the same sweep of flat timing but are not compared
   * - the paths from `rst_n` to the `hclk` clears and from `hresetn` to the `clk` clears in shift mode
     - no arc of a Liberty view can carry them (Port timing of the Liberty views), so flat timing alone holds them
   * - the shift views in the link and supply checks of the read-back
     - those checks read the func views. The shift views get VDD and VSS from the same script, and OpenSTA reads them in the port read-back
   * - the lane's Liberty view against flat timing
     - the chip never sees the lane's ports, and the lanes' boundaries are covered by flat timing of the whole block
   * - TopMetal2 density, and the drop fed from one edge alone at the slow corner
     - sign-off's DRC leaves density out, and TM2.c is a global rule that the chip's own TopMetal2 must meet (Power). The drop fed from one edge was run at the typical corner only (Strap ECO run)
   * - the chip's drop up to the TopMetal2 straps, and current density in the block
     - the first lies outside the block, and sign-off does not judge the second
   * - DRC and LVS of the block inside a chip, and the chip's routing at the strip below y = 4.475 um
     - these need the chip's own layout
