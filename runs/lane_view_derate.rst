Lane view derate run
====================

Cause of the lane view's hold optimism
--------------------------------------

Release 2.0's top ECO holds a margin of 0.1 ns because flat timing of both levels read the
fast-corner hold of a top path into lane 0's port register `u_addr_gen.bin_count[2]` at
-0.003 ns, where the top's timing on the lane's fast view had given +0.056 ns (Top closure
in the Clock gating run). This run finds the cause of that difference.

The lane's views are written in the views stage by OpenSTA's `write_timing_model`, one
corner a session, from the SDC of the lane's views, which sets the 5% early and late
derates on cells and nets as every SDC of the project does. Each check in the written
Liberty is a scalar. `make lane-view-derate` times each lane input on the routed lane with
that SDC at one corner, once with the derates and once with them unset, and compares the
worst constraint of each check with the view's value.

Run on the working build, whose lane final database is byte-equal to that of the clean
build of `fda5976` (Release 2.0 run)::

   make lane-view-derate      (38 s, 2 threads a corner)
   lane view derate slow hold_rising: 259 ports, view below the derated constraint by 0.132 to 0.277 ns (median 0.191), most at rin_data[19]
   lane view derate slow setup_rising: 259 ports, view below the derated constraint by 0.132 to 0.345 ns (median 0.195), most at lane_id[0]
   lane view derate slow: view reproduced: the nominal constraints give the view's values within 1 ps at every port
   lane view derate typ hold_rising: 259 ports, view below the derated constraint by 0.084 to 0.169 ns (median 0.121), most at rin_data[19]
   lane view derate typ setup_rising: 259 ports, view below the derated constraint by 0.084 to 0.213 ns (median 0.123), most at rin_valid
   lane view derate typ: view reproduced: the nominal constraints give the view's values within 1 ps at every port
   lane view derate fast hold_rising: 259 ports, view below the derated constraint by 0.059 to 0.112 ns (median 0.082), most at rin_data[19]
   lane view derate fast setup_rising: 259 ports, view below the derated constraint by 0.059 to 0.141 ns (median 0.083), most at rin_valid
   lane view derate fast: view reproduced: the nominal constraints give the view's values within 1 ps at every port

The constraints timed without the derates give the view's values within 1 ps at all 259
inputs and every corner (the reset's removal and recovery checks are written as hold and
setup arcs). So `write_timing_model` leaves the derates out: each check carries the lane's
own clock latency and input paths at their nominal delays. With the derates, a hold check
takes the late latency (1.05 times) and the early input path (0.95 times), and a setup check
the reverse, so the view lies below the derated constraint by about a tenth of the lane's
latency to the register, more where the input path is long. At the path of the Clock gating
run, `cfg_bin_count[2]` at the fast corner, the view's hold value is 1.031 ns and the derated
constraint 1.105 ns, 74 ps apart; flat timing had read the path 59 ps worse than the view.
The remaining 15 ps was not traced, and may come from the slew at the lane's clock pin,
which the view takes from its own SDC.

The lane's clock-to-output arcs are not affected the same way: the top's SDC sets the same
derates on every cell delay, the lane's arcs included, which scales the lane's latency and
output path as flat timing does.

Derated views against flat timing
---------------------------------

`make lane-view-derate` also writes a copy of each view whose check values are the derated
constraints of the same run, per data edge (1,034 values a corner). `make lane-view-flat`
times the top's slack at each of the 963 timed lane input pins of the four lanes on the
views as written, on those derated copies, and flat through both levels' netlists, in func
mode, from the sign-off runs' netlists and parasitics of the clean build of `fda5976`
(Release 2.0 run)::

   make lane-view-flat FLAT_TOP_DIR=<Release 2.0 build>/signoff/bse_top FLAT_LANE_DIR=<Release 2.0 build>/signoff/bse_lane   (76 s)
   lane view flat fast hold: 963 pins, flat worst 0.032 ns at u_lane0/sin_data[5]
   lane view flat fast hold views, clk launch: 963 pins, view minus flat -0.065 to +0.110 ns (median +0.069)
   lane view flat fast hold views: worst 0.110 ns at u_lane3/rst_n (flat 0.091 ns); at flat's worst pin 0.116 ns
   lane view flat fast hold derated, clk launch: 963 pins, view minus flat -0.148 to +0.011 ns (median -0.011)
   lane view flat fast hold derated: worst 0.041 ns at u_lane0/sin_data[5] (flat 0.032 ns); at flat's worst pin 0.041 ns
   lane view flat slow setup: 963 pins, flat worst 2.937 ns at u_lane3/scan_in[1]
   lane view flat slow setup views, clk launch: 963 pins, view minus flat -0.057 to +0.663 ns (median +0.281)
   lane view flat slow setup views: worst 2.964 ns at u_lane3/scan_in[1] (flat 2.937 ns); at flat's worst pin 2.964 ns
   lane view flat slow setup derated, clk launch: 963 pins, view minus flat -0.246 to +0.468 ns (median +0.070)
   lane view flat slow setup derated: worst 2.764 ns at u_lane3/scan_in[1] (flat 2.937 ns); at flat's worst pin 2.764 ns

Hold at the fast corner: the views as written read up to 0.110 ns more slack than flat
timing (median 0.069 ns), and the derated copies at most 0.011 ns more (median 0.011 ns
less). The worst pin is the same in flat timing and on the derated copies, `sin_data[5]` of
lane 0, at 0.032 and 0.041 ns; the views as written put it at 0.116 ns.

Setup at the slow corner: the derated copies still read up to 0.468 ns more slack than flat
timing at some pins. At the largest, `cfg_bin_start[3]` of lane 3 (flat 5.651 ns, derated copy
6.120 ns), the top's long wire into the pin takes 0.725 ns, and the slow edge that it brings
makes the lane's first cell, a hold delay cell, slower than in the lane's own timing, where
the port's edge is ideal. The view's checks are scalars, so they cannot follow the edge at
the pin. The same slow edges make the views pessimistic for hold. Setup at the lane inputs
has at least 2.9 ns of slack in flat timing, so this does not bind.

What follows from it
--------------------

- The top's timing on the lane views, in its flow and in its `signoff run`, reads checks
  into the lanes optimistic by the figures above: up to 0.110 ns of hold at the fast corner
  and up to 0.663 ns of setup at the slow corner against flat timing. Flat timing of both
  levels (`make flat-timing`, both netlists with their own parasitics and the derated SDCs)
  has no such view, and it is the check that bounds these paths. In the Release 2.0 run it
  passed in both modes at every corner, with hold +0.032 ns in func mode at the fast corner.
- The ECO's hold margin of 0.1 ns covers the fast corner's difference at every pin of this
  build, but not by construction; it was set from the one path.
- The remedy is a view whose checks hold the derated constraints, such as the copies of this
  run, which bring hold to within 0.011 ns of flat timing; checks in tables of the pin's edge,
  as the top's own hand-off views are written, would also follow the edge. Either changes the
  top's timing throughout its flow, so it needs a rebuild and a new sign-off of the top, which
  Release 2.0 does not have.

Both scripts were seen to fail on a bad input: `scripts/lane_view_derate.py` given the slow
view against the fast corner's timing reports 1,034 differences and exits 1 without writing
a copy, and `scripts/lane_view_flat.py` given a table of the derated copies with one pin
removed reports one pin timed on one side only and exits 1.
