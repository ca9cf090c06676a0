Lane ECO extraction run
=======================

The lane's route-stage ECO (`flow/lane/eco.tcl`) ends its rounds when a round's own check
finds nothing to mend, so that check must read the lane as sign-off does. Its extraction
differed from sign-off's in three ways: the technology LEF's cut resistances were not set
(Via1 to Via4 kept the tenth that the platform's set-up leaves), resistance was scaled with
capacitance, and the fast corner's factor was applied on top of the slow one's. A hold bar of
0.035 ns stood in for the difference, taken from one path (Clock power run).

The ECO now extracts with `extract_routed` of `flow/common/extraction.tcl` and scales each
corner's capacitance alone with `scale_capacitance`, as the top's ECO and both view stages
do. The lane was rebuilt twice from the same routed database (`6_2_route.odb`, this run's
route stage, commit `8790eb3`'s flow up to the route), on 15 cores with the lane's stages at
their pinned thread counts.

First rebuild: sign-off's extraction alone
------------------------------------------

The ECO's rounds and sign-off (SIGNOFF PASS, 30 checks) of the lane they gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO's last check
     - Sign-off
   * - setup, slow corner
     - +0.326 ns
     - +0.260 ns, `lane_id[0]` to `u_buffer.u_sram1.u_macro/A_DIN[16]`
   * - hold, fast corner, register to register
     - +0.082 ns
     - +0.082 ns, `u_peak.best_place[0][7]` to `u_peak.best_place[0][2]`
   * - hold, fast corner, worst of all
     - +0.082 ns
     - +0.076 ns, `u_capture.sout_data[72]` to the port `sout_data[72]`

The register-to-register paths now agree. The port paths do not: the constraints take every
port delay from the register nearest the mean clock arrival (`at_mean_arrival` of sign-off's
`sdc.tcl`), and the ECO read its constraints before its SPEF, so it chose
`u_buffer.capture0[0]` on estimated wires. Sign-off times each corner in a session of its
own and chooses at that corner alone, on the extracted wires: `local_rst_q` at the slow
corner, `u_combiner.tail_sum[0][12]` at the fast corner (its `sta.tsv`). A probe on that lane with the constraints read again after the SPEF chose
`u_combiner.g_set[0].g_bin[0].g_term[1].word[2]` and read setup +0.2589 ns and hold
+0.0777 ns (sign-off: +0.2605 ns and +0.0765 ns).

Second rebuild: constraints read after the parasitics
------------------------------------------------------

The ECO reads its constraints again after each SPEF, in the repair session and for its
verdict, and counts hold as met at zero, with no floor. Its rounds::

   round 0: eco check: setup 0.276 ns, hold 0.034 ns, slew 0, capacitance 4, fanout 4
   round 0: eco: 26 cells added or resized
   round 0: eco check: setup 0.266 ns, hold 0.080 ns, slew 0, capacitance 1, fanout 0
   round 0: eco result: violations left
   round 1: eco: 2 cells added or resized
   round 1: eco check: setup 0.264 ns, hold 0.082 ns, slew 0, capacitance 0, fanout 0
   round 1: eco result: clean

Sign-off of the lane that it gave (`make lane-signoff`)::

   figures: bench_cycles_per_cell_bin=162 synth_cells=14630 ... cell_area_um2=3.2175e+05
     wire_length_um=1.0973e+06 power_mw=14.909 period_ns=9.775 setup_slack_ns=0.26222
     hold_slack_ns=0.081954 timed_endpoints=11394 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bse_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO's verdict
     - Sign-off
     - Difference
   * - setup, slow corner
     - +0.264 ns
     - +0.262 ns (`lane_id[0]` to `u_buffer.u_sram1.u_macro/A_DIN[16]`)
     - ECO 1.8 ps better
   * - hold, fast corner
     - +0.082 ns
     - +0.082 ns (`u_peak.best_place[0][7]` to `u_peak.best_place[0][2]`); the worst port
       path +0.0823 ns (`sout_data[67]`)
     - under 0.5 ps

No hold floor is kept: the hold difference measured on this lane is below the ECO's printed
resolution. The setup verdict reads 1.8 ps better than sign-off on this lane's input path, so
an ECO verdict of 0 to +0.002 ns could reach sign-off with a small negative setup slack;
sign-off itself is unchanged and would fail such a lane. The ECO times both corners in one
session and so chooses one reference register for both, where sign-off chooses one a corner;
that may account for the rest, and was not probed.

The lane's port hold paths below the repair's 0.08 ns aim were mended in round 0 (the worst
port path went from +0.076 ns in the first rebuild to +0.082 ns), and the lane's setup
margin is +0.262 ns (the Bus plan run's lane +0.262 ns).

The top on the rebuilt lane
---------------------------

The top was rebuilt from synthesis on this lane's views, with the tree stage's clock gate
copies (specification, section Clock trees). Its ECO (slow corner, sign-off's extraction)::

   round 1: eco check: setup -1.013 ns, hold -0.068 ns, slew 0, capacitance 7, fanout 4
   round 1: eco check func slow: setup -0.100 ns, hold 0.302 ns, electrical 1
   round 2: eco check: setup -0.100 ns, hold 0.091 ns, slew 0, capacitance 0, fanout 1
   round 2: eco check func slow: setup 0.072 ns, hold 0.305 ns, electrical 0
   round 2: eco check func fast: setup 3.487 ns, hold 0.102 ns, electrical 0
   round 2: eco check shift slow: setup 1.592 ns, hold 0.305 ns, electrical 0
   round 2: eco check shift fast: setup 6.875 ns, hold 0.102 ns, electrical 0

After round 1 the worst setup paths ran from `u_sum_in/in_data[102]` through the normalizer
to `u_sum_in/bus_data[96]` (-0.100 ns) and from `sum_epoch` to `u_sum_in/gain[13]`
(-0.019 ns). The top's final stage and its sign-off had not run when this record was
written, so the top's sign-off on this lane is still to come. Its final database's clock
report (`make top-clock-report`, extracted) reads the worst `clk` slew at any tree pin as
0.223 ns at the slow corner and 0.137 ns at the typical one (`wire3051/A`).

A trial route of the same tree stage, on the first rebuild's lane views (route stage only,
in a folder of its own), gave the `clk` port registers at +0.198 and -0.247 ns from the mean
of all `clk` registers (extracted, slow corner; mean 4.155 ns), where the Bus plan run's top
had them 0.815 ns late at sign-off. Global-route parasitics of its tree-stage database gave
+0.179 and -0.269 ns (Bus plan run: +0.700 ns).
