Release 2.1 run
===============

Commit `e8caf30` was cloned afresh into a new folder, with `build/` a link to an empty
folder, and `make signoff` ran once from it on 15 cores (187 minutes; runs of the
working build and of a route trial in a build of its own shared the machine for part of
it). The clone was not advanced while it ran::

   PASS lane-signoff (2509 s)
   PASS top-signoff (6511 s)
   PASS top-check-floorplan (3 s)
   PASS flat-timing (82 s)
   PASS top-clock-hops (136 s)
   PASS worst-paths (8 s)
   PASS top-eco-correlation (1 s)
   PASS tm2-spacing (3 s)
   PASS top-bus-plan-routed (3 s)
   PASS top-antenna-strict (448 s)
   PASS top-ir-end-fed (19 s)
   PASS top-ir-one-edge (39 s)
   PASS top-ir-end-fed-typical (319 s)
   PASS top-strap-meeting (26 s)
   PASS xcheck-netlist (25 s)
   PASS latency (10 s)
   PASS xcheck (0 s)
   PASS power-idle (594 s)
   PASS handoff (355 s)
   PASS handoff-readback (121 s)
   20 passed, 0 failed

The lane's `signoff run --release` ran from the same clone, in a run folder of its own, as
soon as the lane's sign-off step had ended, while the top was being built. The top's
`--release` run started once the top's sign-off step had begun its `signoff run`, beside it,
in a folder of its own. Neither changes an input of a later step.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - `signoff run`
     - `signoff run --release`
   * - `bse_lane`
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - `bse_top`
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

::

   bse_lane: figures: ... power_mw=14.98 period_ns=9.775 setup_slack_ns=0.4528 hold_slack_ns=0.064261 timed_endpoints=11394 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   bse_top: figures: ... cell_area_um2=2.9673e+05 wire_length_um=1.621e+06 power_mw=63.724 period_ns=9.775 setup_slack_ns=0.17312 hold_slack_ns=0.10066 timed_endpoints=12160 exceptions=9 excepted_endpoints=2664 max_delays_ns=49.775
   SIGNOFF PASS bse_top: 31 passed; not applicable: frozen, rebuilt, faults

Flat timing of both levels gave setup +0.173 ns and hold +0.080 ns in func mode at the slow
corner, and hold +0.064 ns at the fast corner (shift mode: setup +0.891 ns, hold +0.064 ns).
The read-back of the hand-off views, written from Release 2.1's top, gave 228 PASS lines and
no FAIL; no top view is optimistic at any port and corner beyond 10 ps, and the largest
pessimism is 38 ps (`scan_in[1]` setup at the slow corner; Release 2.0: 49 ps). Scan shift
compared 5,982 bits through the 20 chains with no mismatch, and the four-state reset check
passed on the netlists.

The lane's and the top's final databases are byte-equal to those of the working builds that
the Clock power run reports (the lane of `2766098`, the top of `e3330fb`), so that run's
figures are this build's. The top's GDS differs from the working build's in its header's
date alone.

Release 2.0 against Release 2.1
-------------------------------

Figures of sign-off and of the project's checks, at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - lane setup, hold
     - +0.086, +0.015 ns
     - +0.453, +0.064 ns
   * - top setup (func, slow), hold (fast)
     - +0.094, +0.100 ns
     - +0.173, +0.101 ns
   * - flat timing, func: setup, hold
     - +0.086, +0.032 ns
     - +0.173, +0.064 ns
   * - port skew: top clk, top hclk, lane
     - 0.318, 0.382, 0.468 ns
     - 0.467, 0.229, 0.438 ns
   * - mean clock arrival: lane, top clk, top hclk
     - 2.921, 5.604, 1.816 ns
     - 1.982, 4.016, 1.316 ns
   * - lane cells (logic, buffers and ties aside)
     - 13,843
     - 13,846
   * - top cells (logic)
     - 12,401
     - 12,401
   * - lane cell area
     - 341,648 um2
     - 321,165 um2
   * - top cell area
     - 297,170 um2
     - 296,732 um2
   * - top wire length
     - 1,597,260 um
     - 1,620,964 um
   * - busy power, whole design, slow and typical
     - 79.91, 99.01 mW
     - 63.72, 78.49 mW
   * - idle power, whole design, slow and typical
     - 16.23, 19.80 mW
     - 6.475, 7.497 mW
   * - idle power, lane, slow and typical
     - 3.047, 3.712 mW
     - 0.786, 0.856 mW
   * - window average, slow and typical
     - 17.77, 21.72 mW
     - 7.79, 9.13 mW
   * - clock power while busy: lane, top's own cells
     - 6.497, 2.877 mW
     - 3.064, 2.686 mW
   * - static drop, lane and top (sign-off, slow)
     - 0.870%, 0.082%
     - 0.893%, 0.087%
   * - drop fed at the strap ends, slow, VDD and VSS
     - 1.248%, 1.257%
     - 1.193%, 1.200%
   * - drop fed from the west ends alone, VDD and VSS
     - 2.185%, 2.157%
     - 1.950%, 1.939%
   * - mutants: lane, top
     - 27, 27 of 30
     - 28, 27 of 30
   * - coverage: top lines, branches
     - 99.34%, 99.24%
     - 99.34%, 99.24%
   * - scan shift, bits compared
     - 5,982
     - 5,982

The lane's setup margin rose from +0.086 to +0.453 ns and its hold margin from +0.015 to
+0.064 ns, with its trees built from their loads (Clock power run, section Lane figures).
Release 1.4's +0.495 ns is missed by 0.042 ns, on the input path from `rin_valid` to
`u_result_station.rout_data[6]`, whose input budget is the specification's. The top's setup margin rose from +0.094 to +0.173 ns. Its `clk`
port registers lie within 0.467 ns of their mean, against 0.318 ns in Release 2.0 and a bar
of 0.5 ns, since the gates moved up their trees leave `u_cfg_sync.list_copied` late.

LEFs
----

`make lef-compare` compared the hand-off LEFs of this build with Release 2.0's hand-off
folder (the Release 2.0 run's build), after the run, from the same clone::

   PASS bse_lane: size (1240.0, 1488.0), 486 pins with 518 equal shapes, 6 obstruction rectangles, 0 differences
   PASS bse_top: size (5223.36, 1727.46), 334 pins with 367 equal shapes, 7 obstruction rectangles, 0 differences

The die sizes, every pin shape and every obstruction rectangle are equal to Release 2.0's,
and so to Release 1.4's, so the chip's integration does not change.

Lane views
----------

`make lane-view-flat` ran in the same clone after the run, on this build's lane views and
top, and gave the same lines as on the working build. The views with derated checks, written
as tables over slew, stay within 10 ps of flat timing at every lane input and corner but for
hold at two lane-to-lane pins::

   slow hold views, clk launch from lane: 645 pins, view minus flat -0.007 to +0.048 ns, most at u_lane1/sin_data[85] (flat 2.709 ns): FAIL: 6 pins over 10 ps
   typ hold views, clk launch from lane: 645 pins, view minus flat -0.006 to +0.025 ns, most at u_lane1/sin_data[85] (flat 1.602 ns): FAIL: 3 pins over 10 ps
   fast hold views, clk launch from lane: 645 pins, view minus flat -0.004 to +0.014 ns, most at u_lane1/sin_data[85] (flat 0.987 ns): FAIL: 3 pins over 10 ps

The pins are `sin_data[85]` and `sin_data[67]` of lanes 1 to 3. Their drivers in the
upstream lane stand 301 um inside its east edge, and one clock-to-output arc cannot hold
that wire's resistance (Clock power run, section Lane views against flat timing). The least
flat hold slack at these pins is 1.204 ns at the slow corner and 0.395 ns at the fast. The
check is not part of `make signoff`, and this miss stays listed.

Idle power and window average
-----------------------------

`make power-idle` ran in the same build: each level's idle configuration at the slow and
the typical corner, the top counting each lane at the lane's idle power of the same
corner::

   bse_lane_idle, slow:     figures: power_mw=0.78552
   bse_top_idle, slow:      PASS  goals        4 of 4 items passed
                            figures: ... cell_area_um2=2.9673e+05 power_mw=6.4752
   bse_lane_idle, typical:  figures: power_mw=0.85636
   bse_top_idle, typical:   figures: power_mw=7.4971

The goal, at most half of Release 2.0's 16.225 mW at the slow corner (8.11 mW), is met at
6.475 mW, 39.9% of it. The busy power at the slow corner, 63.72 mW, is under Release 2.0's
79.91 mW. The window average at `BIN_COUNT` 32 (specification, section Power) takes the
sustained workload's energy over its 1,152 cell-bins, scaled to the window's 4,096 (168 uJ
at the slow corner, 207 uJ at the typical), and the idle power over the rest of the window:
7.79 mW at the slow corner and 9.13 mW at the typical (Release 2.0: 17.77 and 21.72 mW).
The idle causes above 5% that remain are listed, each with its figure, in the Clock power
run (section Idle power) and in the Release notes, section Release 2.1.

CI
--

CI passed on fresh clones of `64bf7d8` and `b7560be` with an empty HOME: 9 of 9 steps,
555 and 463 s. Both add only records, documents and pictures to `e8caf30`.

