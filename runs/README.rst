Runs
====

Each row is one run of the flow that decided something. Figures are at the slow
corner with 5% OCV unless the record says otherwise. A record of each run is in the
file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `lane_synthesis_count.rst`
     - `bse_lane`
     - synthesis
     -
     -
     -
     -
     -
     - 226,635 (cells only)
   * - `lane_place_scan_enable.rst`
     - `bse_lane`
     - detailed placement
     - -6.48
     - -23.90
     - -0.63
     - not routed
     - not run
     - 992,607
   * - `lane_place_lane_id.rst`
     - `bse_lane`
     - detailed placement
     - -0.85
     - -47.69
     - -0.62
     - not routed
     - not run
     - 995,454
   * - `lane_place_lane_id.rst` (fix)
     - `bse_lane`
     - detailed placement
     - +0.83
     - 0.00
     - -0.62
     - not routed
     - not run
     - 995,432
   * - `lane_place_capture.rst`
     - `bse_lane`
     - detailed placement
     - +1.37
     - 0.00
     - -0.62
     - not routed
     - not run
     - 996,203
   * - `top_place_regions.rst`
     - `bse_top`
     - detailed placement (failed)
     - not placed
     - not placed
     - not run
     - not routed
     - not run
     - not placed
   * - `top_place_regions.rst` (fix)
     - `bse_top`
     - detailed placement
     - -0.556
     - -19.153
     - not run
     - not routed
     - not run
     - 245,523 (cells only)
   * - `top_place_density.rst`
     - `bse_top`
     - detailed placement
     - +0.114
     - 0.00
     - not run
     - not routed
     - not run
     - 238,283 (cells only)
   * - `top_place_density.rst` (lane views)
     - `bse_top`
     - detailed placement
     - +0.199
     - 0.00
     - +0.072
     - not routed
     - not run
     - 247,433 (cells only)
   * - `lane_cts_tree.rst`
     - `bse_lane`
     - clock tree
     - +0.72
     - 0.00
     - +0.09
     - not routed
     - not run
     - 1,055,079
   * - `lane_route_congestion.rst`
     - `bse_lane`
     - global route (failed)
     -
     -
     -
     - 33,110
     - not run
     - 1,055,079
   * - `top_clock_tree.rst` (new RTL)
     - `bse_top`
     - detailed placement
     - +0.826
     - 0.00
     - +0.069
     - not routed
     - not run
     - 255,409 (cells only)
   * - `top_clock_tree.rst` (builder balancing)
     - `bse_top`
     - clock tree (failed)
     - not repaired
     - not repaired
     - not repaired
     - not routed
     - not run
     - not legal
   * - `top_clock_tree.rst` (one root a region)
     - `bse_top`
     - clock tree
     - -2.896
     - -82.10
     - +0.006
     - not routed
     - not run
     - 348,978 (cells only)
   * - `top_route_channels.rst`
     - `bse_top`
     - global route (failed)
     - -2.896
     - -82.10
     - +0.006
     - 228,001
     - not run
     - 348,978 (cells only)
   * - `top_route_channels.rst` (channel nets kept)
     - `bse_top`
     - global route (stopped)
     - -6.846
     - -1570.52
     - -2.068
     - 146,054 after two iterations
     - not run
     - 319,332 (cells only)
   * - `top_route_channels.rst` (register region one lane wide)
     - `bse_top`
     - global route (not run to the end)
     - -2.384
     - -262.46
     - -1.871
     - 115,868 after two iterations
     - not run
     - 327,831 (cells only)
   * - `lane_route_grid.rst` (grid and bus placement)
     - `bse_lane`
     - global route (failed)
     - +0.38 (after the tree)
     - 0.00
     - +0.09
     - 5,505
     - not run
     - not recorded
   * - `lane_route_grid.rst` (router's top layer)
     - `bse_lane`
     - global route
     - +0.18
     - 0.00
     - +0.04
     - 0
     - not run
     - 1,052,570
   * - `lane_route_grid.rst` (routed)
     - `bse_lane`
     - detailed route
     - +0.123 (extracted)
     - 0.00
     - +0.022 (extracted)
     - 0
     - 0
     - 1,054,843
   * - `lane_route_grid.rst` (ECO round, sign-off)
     - `bse_lane`
     - final
     - -0.042
     - -0.042
     - +0.047
     - 0
     - 0
     - 1,055,184
   * - `lane_signoff.rst`
     - `bse_lane`
     - sign-off (SIGNOFF PASS)
     - +0.490
     - 0.00
     - +0.051
     - 0
     - 0
     - 1,054,048 (cells and SRAMs)
   * - `top_route_list.rst` (list in the band)
     - `bse_top`
     - global route, two rounds
     - +0.130 (after the tree)
     - 0.00
     - +0.072
     - 7,048
     - not run
     - not recorded
   * - `top_route_list.rst` (port buffers, locked legalization)
     - `bse_top`
     - global route, two rounds
     - +0.151 (after the tree)
     - 0.00
     - +0.082
     - 1,360
     - not run
     - not recorded
   * - `top_route_list.rst` (layer adjustments)
     - `bse_top`
     - global route, 30 rounds
     - +0.520 (after the tree)
     - 0.00
     - +0.065
     - 0
     - not run
     - not recorded
   * - `top_signoff.rst` (first run)
     - `bse_top`
     - sign-off
     - +0.083
     - 0.00
     - -0.112
     - 0
     - 0
     - not recorded
   * - `top_signoff.rst` (second run, SIGNOFF OPEN)
     - `bse_top`
     - sign-off
     - +0.034
     - 0.00
     - +0.098
     - 0
     - 0
     - 321,564 (top cells)
   * - `top_route_lane_balance.rst` (lane clocks balanced, failed)
     - `bse_top`
     - global route (stopped)
     - -5.347
     - -1622.22
     - +0.027
     - 0 (by a 4.7 mm detour)
     - not run
     - not recorded
   * - `top_closure.rst` (lane LEF areas, repair rounds)
     - `bse_top`
     - detailed route
     - +0.280 (global route)
     - 0.00
     - +0.031
     - 0
     - 0, 12 antenna nets left
     - not recorded
   * - `top_closure.rst` (lane output diodes, ECO round 1)
     - `bse_top`
     - ECO, timing checks alone
     - +0.179
     - 0.00
     - +0.049
     - 0
     - 0
     - not recorded
   * - `top_closure.rst` (ECO rounds 1 and 2, overloaded drivers buffered)
     - `bse_top`
     - ECO, timing checks alone
     - +0.179
     - 0.00
     - +0.049
     - 0
     - 0
     - not recorded
   * - `release.rst` (Release 1.0 run, commit `29594be`)
     - `bse_lane`
     - sign-off, SIGNOFF PASS, `--release` PASS
     - +0.490
     - 0.00
     - +0.051
     - 0
     - 0
     - 333,623 (lane cells)
   * - `release.rst` (Release 1.0 run, commit `29594be`)
     - `bse_top`
     - sign-off, SIGNOFF OPEN (mutants)
     - +0.179
     - 0.00
     - +0.049
     - 0
     - 0
     - 307,695 (top cells)
   * - `antenna_margin.rst` (working build, lane)
     - `bse_lane`
     - sign-off, SIGNOFF PASS, strict antenna deck 0 markers
     - +0.495
     - 0.00
     - +0.047
     - 0
     - 0
     - 333,661 (lane cells)
   * - `antenna_margin.rst` (working build, top)
     - `bse_top`
     - ECO, strict antenna deck 0 markers
     - +0.167
     - 0.00
     - +0.049
     - 0
     - 0
     - 307,753 (top cells)
   * - `release_1_1.rst` (Release 1.1 run, commit `64638e7`)
     - `bse_lane`
     - sign-off, SIGNOFF PASS, `--release` PASS
     - +0.495
     - 0.00
     - +0.047
     - 0
     - 0
     - 333,661 (lane cells)
   * - `release_1_1.rst` (Release 1.1 run, commit `64638e7`)
     - `bse_top`
     - sign-off, SIGNOFF OPEN (mutants)
     - +0.067
     - 0.00
     - +0.046
     - 0
     - 0
     - 307,664 (top cells)
   * - `eco_straps.rst` (working build of `3b632a5`)
     - `bse_top`
     - strap ECO, frozen 21 of 21, end-fed drop 1.854%
     -
     -
     -
     - 0
     - not run
     - 307,664 (top cells)
   * - `release_1_2.rst` (Release 1.2 run, commit `28fb9ef`)
     - `bse_lane`
     - sign-off, SIGNOFF PASS, `--release` PASS
     - +0.495
     - 0.00
     - +0.047
     - 0
     - 0
     - 333,661 (lane cells)
   * - `release_1_2.rst` (Release 1.2 run, commit `28fb9ef`)
     - `bse_top` and its strap ECO
     - sign-off, both SIGNOFF OPEN (mutants), ECO `--release` FAIL (mutants)
     - +0.067
     - 0.00
     - +0.046
     - 0
     - 0
     - 307,664 (top cells)
   * - `release_1_3.rst` (Release 1.3 run, commit `fbd3668`)
     - `bse_lane`
     - sign-off at the slow corner's power, SIGNOFF PASS, `--release` PASS
     - +0.495
     - 0.00
     - +0.047
     - 0
     - 0
     - 333,661 (lane cells)
   * - `release_1_3.rst` (Release 1.3 run, commit `fbd3668`)
     - `bse_top` and its strap ECO
     - sign-off, both SIGNOFF OPEN (bench, coverage, mutants, gatesim on `reset_held_core`), ECO `--release` FAIL (the same four)
     - +0.067
     - 0.00
     - +0.046
     - 0
     - 0
     - 307,664 (top cells)
   * - `top_mutants.rst` (working build of `fbd3668`)
     - `bse_top`
     - held-clock reset runs; 26 of 30 mutants without `reset_held_core`
     -
     -
     -
     -
     -
     -
   * - `eco_status.rst` (working builds of `35039e5`, `dcfb3e6` and `ea91559`; Release 1.4 run)
     - `bse_top`, status handshake ECO
     - functional ECO on the routed database; first an incremental route (75 nets rerouted, goal open), then the changed nets routed with every other net held, SIGNOFF PASS (30 nets rerouted, goal 30)
     - +0.069
     - 0.00
     - +0.046
     - 0
     - 0
     - 307,817 (top cells)
   * - `release_1_4.rst` (Release 1.4 run, first of commit `dcfb3e6`)
     - `bse_lane` and `bse_top`'s three configurations
     - lane SIGNOFF PASS and `--release` PASS; released top SIGNOFF OPEN (goals: nets_rerouted), `--release` FAIL (goals); frozen top and strap ECO OPEN as in Release 1.3
     - +0.069
     - 0.00
     - +0.046
     - 0
     - 0
     - 307,838 (top cells)
   * - `release_1_4.rst` (Release 1.4 run, commit `ea91559`)
     - `bse_lane` and `bse_top`'s three configurations
     - lane and released top SIGNOFF PASS and `--release` PASS; frozen top and strap ECO OPEN as in Release 1.3
     - +0.069
     - 0.00
     - +0.046
     - 0
     - 0
     - 307,817 (top cells)
   * - `idle_power.rst` (Release 1.4's databases, commit `ea91559`)
     - `bse_lane` and the released top
     - power only, idle workload: 11.08 mW a lane, 50.26 mW whole design
     -
     -
     -
     -
     -
     -
   * - `clock_gating.rst` (working build of commit `74c6372`)
     - `bse_lane`
     - lane SIGNOFF PASS and `--release` PASS, 30 checks; idle 3.05 mW a lane at the slow corner; the top routes, its ECO ends at -0.038 ns; whole design idle 17.775 mW (goal 16.75)
     - +0.086
     - 0.00
     - +0.015
     - 0
     - 0
     - 341,648 (lane cells)
   * - `clock_gating.rst` (working build of commit `fda5976`)
     - `bse_top`
     - top rebuilt with trees of up to eight-strength buffers and port-register delays by clock net; ECO closes in two rounds; top's own idle power 4.04 mW (5.59 mW on the first rebuild)
     - +0.094
     - 0.00
     - +0.100
     - 0
     - 0
     - 297,170 (top cells)
   * - `release_2_0.rst` (Release 2.0 run, commit `fda5976`)
     - `bse_lane` and `bse_top`
     - lane SIGNOFF PASS and `--release` PASS; top SIGNOFF FAIL on `record` alone (one figure recorded on an earlier database), SIGNOFF PASS in `--release` with the records of `13b34c3` on the same build; every other step of `make signoff` passes; idle 16.23 mW at the slow corner (goal 16.75 mW)
     - +0.094
     - 0.00
     - +0.100
     - 0
     - 0
     - 297,170 (top cells)
   * - `lane_view_derate.rst` (working build; lane final database byte-equal to the Release 2.0 run's)
     - `bse_lane`
     - the lane's views carry no derates: against flat timing the top reads checks into the lanes up to 0.110 ns optimistic for hold at the fast corner; derated copies of the views come within 0.011 ns; cause of the ECO's 0.1 ns hold margin
     -
     -
     -
     -
     -
     -
   * - `release_2_0.rst` (Release 2.0 run, commit `9b0c37b`)
     - `bse_lane` and `bse_top`
     - clean `make signoff` passes 20 of 20 steps; lane and top SIGNOFF PASS in `signoff run` and `--release`; Release 2.0 signed off
     - +0.094
     - 0.00
     - +0.100
     - 0
     - 0
     - 297,170 (top cells)
   * - `lane_view_derate.rst` (working build of the commit after `4ed5b64`)
     - `bse_top`
     - top rebuilt on lane views with derated checks, ECO buffering the port-driven `test_mode`; ECO closes in two rounds; SIGNOFF PASS with the figures recorded; flat hold at the fast corner +0.063 ns (Release 2.0: +0.032 ns)
     - +0.183
     - 0.00
     - +0.101
     - 0
     - 0
     - 297,616 (top cells)
   * - `clock_power.rst` (working build, rotator sum registers split)
     - `bse_lane`
     - global route fails with 24 gcells of overflow at the two-port SRAMs' edges and in the channel between them; the split is withdrawn
     -
     -
     -
     - 24
     -
     -
   * - `clock_power.rst` (working build of `2766098`)
     - `bse_lane`
     - trees built from their loads, gates moved up their parent trees, no delay chains and no port-register delay cells; result queue gated; SIGNOFF PASS with the figures recorded; idle 0.786 mW at the slow corner (Release 2.0: 3.047 mW)
     - +0.453
     - 0.00
     - +0.064
     - 0
     - 0
     - 321,165
   * - `clock_power.rst` (working build of `11bbcbd`)
     - `bse_top`
     - regions balanced to the lanes' mean register arrival, gates moved up their parent trees; slack, clocks and corners pass, electrical misses one repeater at 9 clock loads; whole design idle 6.480 mW at the slow corner (goal 8.11 mW), busy 63.72 mW
     - +0.172
     - 0.00
     - +0.095
     - 0
     -
     - 290,170 (top cells)
   * - `clock_power.rst` (working build of `e3330fb`, top from the tree stage)
     - `bse_top`
     - gates moved before the clock fanout split; slack, clocks, electrical and corners pass; whole design idle 6.475 mW at the slow corner, busy 63.72 mW; the rest of sign-off not run
     - +0.173
     - 0.00
     - +0.101
     - 0
     -
     -
   * - `clock_power.rst` (working build of `e3330fb`, whole sign-off)
     - `bse_top`
     - `signoff run --record`: SIGNOFF PASS with 30 checks; the 18 project steps after the two levels' sign-off pass; `make lef-compare` against Release 2.0 passes at both levels; `make lane-view-flat` fails on hold at two lane-to-lane pins (up to 0.048 ns optimistic, flat slack 1.204 ns or more at the slow corner)
     - +0.173
     - 0.00
     - +0.101
     - 0
     - 0
     - 296,732 (top cells)
   * - `clock_power.rst` (build of its own from the tree stage of `e3330fb`, Metal4 adjustment 0.05)
     - `bse_top`
     - the bus register's detours around lane 0 are gone (1,914,480 um at global route); slack, electrical, corners and routing pass, clocks misses the `clk` port-register bar by 0.010 ns; not taken into the flow
     - +0.236
     - 0.00
     - +0.094
     - 0
     - 0
     -
   * - `release_2_1.rst` (Release 2.1 run, commit `e8caf30`)
     - `bse_lane` and `bse_top`
     - clean `make signoff` passes 20 of 20 steps; lane and top SIGNOFF PASS in `signoff run` and `--release`; `make lef-compare` against Release 2.0 passes at both levels; whole design idle 6.475 mW at the slow corner (goal 8.11 mW); Release 2.1 signed off
     - +0.173
     - 0.00
     - +0.101
     - 0
     - 0
     - 296,732 (top cells)
   * - `shift_views.rst` (Release 2.1's sign-off netlists and parasitics)
     - `bse_top`
     - the top's Liberty views for shift mode, early and late at three corners; the read-back passes both modes with no port optimistic beyond 10 ps
     -
     -
     -
     -
     -
     -
   * - `top_bus_plan.rst` (Release 2.1's routed top and lane, commit `e8caf30`)
     - `bse_top` and `bse_lane`
     - the bus plan check that measures every segment fails Release 2.1 on 917 of 14,845 items
     - +0.173
     - 0.00
     - +0.101
     - 0
     - 0
     - 296,732 (top cells)
   * - `top_bus_plan.rst` (working build, station regions)
     - `bse_lane` and `bse_top`
     - stations in their regions, global route in 2 extra rounds with no bus net around a lane, no DPL-0036; lane SIGNOFF PASS; top fails clocks (`clk` port registers 0.815 ns from the mean) and record; bus plan check 209 of 14,849 failed
     - +0.157
     - 0.00
     - +0.102
     - 0
     - 0
     - 296,840 (top cells)
   * - `lane_eco_extraction.rst`
     - `bse_lane`
     - the lane ECO on sign-off's extraction, with its constraints read after its parasitics: its verdict lies within 1.8 ps of sign-off's, and no hold floor is kept; SIGNOFF PASS
     - +0.262
     - 0.00
     - +0.082
     - 0
     - 0
     - 321,750
   * - `gate_copy_signoff.rst`
     - `bse_lane` and `bse_top`
     - both levels from an empty `build/` on a new machine, commit `3d3ca15`: the lane and the top's ECO repeat the Lane ECO extraction run's figures; top SIGNOFF PASS with the clock gate copies (`clk` port registers 0.237 ns from the mean), lane SIGNOFF PASS, both recorded; bus plan check 222 of 14,783 failed
     - +0.072
     - 0.00
     - +0.102
     - 0
     - 0
     - 294,890 (top cells)
