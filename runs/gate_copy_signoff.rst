Gate copy sign-off run
======================

Both levels rebuilt from an empty `build/` on a new machine (15 cores), from commit
`3d3ca15`, whose flow is that of the Lane ECO extraction run (the lane ECO on sign-off's
extraction, the top's tree stage with clock gate copies). It was the working tree of a
checkout, not a clean clone, and the steps ran one by one rather than as one `make signoff`:

1. `make top-final`: the lane from synthesis to its views, then the top from synthesis to
   its GDS, every stage at its pinned thread count;
2. the lane's clock report and scan shift, then `signoff run signoff/bse_lane.toml -j 6
   --record`;
3. `make top-clock-report top-scan-shift`, then `signoff run signoff/bse_top.toml -j 8
   --record`;
4. the other steps of `make signoff` through `scripts/run_steps.sh`, beside the top's
   sign-off. `flat-timing`, `lane-view-flat` and `top-clock-hops` first ran before sign-off
   had written the top's parasitics and failed on the missing files, as did
   `top-ir-end-fed` and `top-ir-one-edge` before its report; each was run again once its
   input was there, and the figures below are from those second runs.

The build repeats
-----------------

The lane's ECO rounds (round 0: setup 0.266 ns, hold 0.080 ns, capacitance 1; round 1:
setup 0.264 ns, hold 0.082 ns, clean), the lane's sign-off figures, the top's ECO rounds
(clean after round 2, func slow setup 0.072 ns, func fast hold 0.102 ns) and the top's
clock report (`clk` registers at the slow corner 3.722 to 5.116 ns, mean 4.142 ns; worst
slew 0.223 ns slow and 0.137 ns typical at `wire3051/A`) equal those of the Lane ECO
extraction run figure for figure.

Sign-off
--------

Lane::

   figures: bench_cycles_per_cell_bin=162 synth_cells=14630 die_area_um2=1.8451e+06
     core_area_um2=1.83e+06 cell_area_um2=3.2175e+05 wire_length_um=1.0973e+06
     power_mw=14.909 period_ns=9.775 setup_slack_ns=0.26222 hold_slack_ns=0.081954
     timed_endpoints=11394 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

   figures: bench_cycles_per_cell_bin=162 synth_cells=13152 die_area_um2=9.0231e+06
     core_area_um2=8.8703e+06 cell_area_um2=2.9489e+05 wire_length_um=1.637e+06
     power_mw=63.406 period_ns=9.775 setup_slack_ns=0.072283 hold_slack_ns=0.10201
     timed_endpoints=12168 exceptions=9 excepted_endpoints=2676 max_delays_ns=49.775
   SIGNOFF PASS bse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

`record` is not applicable in both because `--record` wrote the figures to `signoff.csv`
instead of comparing them; that file now holds this run's figures for both levels.

From the top's report (`report.json`):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, slow
     - +0.0723 ns, `u_result_out/res_data[49]` to `u_result_out/g_entry[4].info[7]`
   * - hold, func, fast
     - +0.1020 ns, `scan_in[16]` to `u_lane3/scan_in[0]`
   * - `clk` port registers from the mean, slow
     - 0.2369 ns (bar 0.5 ns), `u_result_out/g_entry[1].power[22]` at 3.905 ns, mean
       4.142 ns; 0 of 223 over
   * - `hclk` port registers from the mean, slow
     - 0.1248 ns (bar 0.6 ns), `u_ahb_regs/reg_bin_step[6]` at 1.123 ns, mean 1.248 ns
   * - clock slew at register pins, typical
     - 68.8 ps (bar 150 ps), 0 of 2,069 pins over
   * - static IR drop, slow
     - VDD 0.060%, VSS 0.062%
   * - DRC
     - 0 markers, 862 rules (1,832 s), the lanes as black boxes
   * - LVS
     - 97,545 instances, 18,812 nets and 334 ports compared, no fault
   * - mutants
     - 27 of 30 caught, 19 of 20 in control logic
   * - coverage
     - lines 99.34%, branches 99.24%
   * - size
     - 12,401 cells, buffers and ties aside
   * - busy power, slow
     - 63.41 mW (each lane 14.91 mW)

The clocks check failed in the Bus plan run on the input register and the gain register
(0.815 ns from the mean). With the gain gate's copy in the west column they no longer lead
the list; the farthest `clk` port register is now a result-list register, 0.237 ns early.

The lane's: setup +0.2622 ns (`lane_id[0]` to `u_buffer.u_sram1.u_macro/A_DIN[16]`), hold
+0.0820 ns (`u_peak.best_place[0][7]` to `u_peak.best_place[0][2]`), port registers
0.182 ns from the mean (bar 0.5 ns), IR drop VDD 0.789% and VSS 0.659%, mutants 28 of 30
(17 of 20), coverage 98.88% and 98.71%, 13,846 cells.

The project's steps
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - `top-check-floorplan`, `tm2-spacing`, `top-strap-meeting`
     - pass; TopMetal2 70 shapes, 2,380 wide pairs, none closer than 5 um; with chip
       straps 140 shapes, 3,570 pairs, and the kit's deck clean on the supply layers
   * - `flat-timing`
     - pass; func slow setup +0.072 ns, hold +0.260 ns; func fast setup +3.562 ns, hold
       +0.082 ns; shift slow setup +0.911 ns; shift fast hold +0.082 ns
   * - `lane-view-flat`
     - pass; at the slow corner the views read setup -0.006 to +0.004 ns from flat timing
   * - `top-clock-hops`
     - pass, 14 hops a mode and corner
   * - `top-bus-plan-routed`
     - fail, 222 of 14,783 items (below)
   * - `top-antenna-strict`
     - pass, no marker in 31 rules
   * - `top-ir-end-fed`
     - pass; slow corner VDD 1.088%, VSS 1.094% (top and lane added, bar 3%)
   * - `top-ir-one-edge`
     - pass; fed from the west ends alone VDD 1.835%, VSS 1.826%; from the east ends
       alone 1.752% and 1.743%
   * - `top-ir-end-fed-typical`
     - pass; VDD 1.068%, VSS 1.075%
   * - `xcheck-netlist`, `latency`, `xcheck`
     - pass
   * - `power-idle`
     - pass; idle, slow corner: whole design 6.322 mW, each lane 0.752 mW; typical
       corner: 7.337 mW, each lane 0.818 mW
   * - `handoff`, `handoff-readback`
     - `handoff` passes; `handoff-readback` fails on one item: the top's shift-mode
       Liberty view reads `rst_n`'s setup check at the slow corner 0.016 ns optimistic
       against flat timing (4.9025 against 4.9188 ns; bar 0.010 ns). The other 236 items
       pass, among them the func-mode views (no port beyond 0.010 ns at any corner) and
       both levels' LEF and GDS
   * - `worst-paths`, `top-eco-correlation`
     - pass

The shift-mode view at `rst_n`
-------------------------------

`make handoff-readback` read the top's shift-mode Liberty view against flat timing of both
levels at each corner. At the slow corner `rst_n`'s setup figure was::

   rst_n    setup or recovery    slow    1    4.902    4.919    0.016    0.016 rst_n

(Liberty 4.9025 ns, flat 4.9188 ns, the Liberty view optimistic by 0.016 ns against a bar of
0.010 ns). In func mode the same figure is 0.001 ns pessimistic, and the shift view's typical
and fast corners pass. A probe with the
read-back's own set-up (`report_checks -from rst_n`, both sides) found the flat side's
worst sync check from `rst_n` to be the clock gating check of
`u_lane2/u_result_station.u_queue_gate.u_cell` (slack 35.0812 ns of 40 ns), reached through
`u_reset_sync`'s consumer mux, a hold delay cell and `u_lane2/u_local_reset_mux`; the
Liberty side reads the view's `setup_rising` table as 4.9257 ns at 0.0358 ns of data slew and
0.0648 ns of clock slew.

The table itself holds flat timing: the views stage times every input with one ideal ramp
on all data ports, and at the read-back's slews (0.0624 ns on `clk`, 0.0357 ns on `rst_n`)
the flat design with ideal ramps reads 4.9238 ns at the same gating check, to which the
table adds its 0.002 ns driver margin and 0.0011 ns of `clk` port net. With the read-back's
`sg13g2_buf_4` on every port the gating check's clock pin arrives 0.0288 ns later, as the
Liberty read expects, but the data from `rst_n` arrives 0.0239 ns later where the port's own
driver accounts for 0.0070 ns. The rest (+0.017 ns) is the hold delay cell
`u_lane2/hold7046`, whose input slew rises from 0.0645 to 0.0923 ns: it is driven by the
reset synchronizer's consumer mux, whose select is the `test_mode` port, and STA gives the
mux output the worst slew of all its inputs, here the slower edge that the driver gives
`test_mode`'s port net. A Liberty table of `rst_n` is indexed by `rst_n`'s own slew only,
so it cannot follow `test_mode`'s. The views stage would have to characterise each input
with the other ports at a reader's slews to cover it; that was not tried in this run.

The bus plan check
------------------

Of 14,783 items, 222 failed, in four segments::

   segment sum_* ports to the top input register: 508 nets, longest 687.5 um (up to 375),
     detour ratio up to 13.57 (116 over the bar), longest run off Metal5 75.8 um, FAIL
   segment top bus register to lane 0's sin_*: 166 nets, longest 393.8 um (up to 375),
     detour ratio up to 5.74 (0 over the bar), longest run off Metal5 45.6 um, FAIL
   segment a lane's sin_* pin to its station: 300 nets, longest 1308.1 um (up to 1000),
     detour ratio up to 1.43 (1 over the bar), longest run off Metal5 846.2 um, FAIL
   segment a lane's rin_* pin to its result station: 130 nets (and 253 after logic,
     traced only), longest 1001.2 um (up to 1000), detour ratio up to 1.14 (0 over the
     bar), longest run off Metal5 819.8 um, FAIL

The `sum_*` inputs fail on 50 lengths, 116 detours and one layer run; the lane's `sin_*`
crossings on 26 lengths, 23 layer runs and one detour; the `rin_*` crossings on three layer
runs and one length (`rin_data[62]`, 1001.2 um); and one bus-register wire,
`u_sum_in/bus_complete` to `u_lane0/sin_complete`, runs 393.8 um against 375 um. The
`res_*` ports, which failed once in the Bus plan run, pass (longest 163.3 um of 240 um).
This run did not trace the causes; the Bus plan run traced the `sum_*` failures to the
port buffer and the two hold delay cells that stand across the input register's station,
and the lane crossings to the lane's global router taking the sum-bus nets across window
SRAM 0.

Picture: `top_routed_gate_copies.png`, the routed top of this build, the lanes drawn as
abstracts.
