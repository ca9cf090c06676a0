Design review
=============

The plan was reviewed nine times by reviewers who had only the requirements and the
plan of the time. Each finding below was shown by a failing case. The test or run that
covers it is named by its bench run (`+test=...`), its make target or its run record.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The search started at the next epoch, about 102,300 cycles after the last
       beat, so a window at `BIN_COUNT` 32 finished after the 2-ms deadline.
     - serious
     - The window timer marks the end on the last beat of millisecond 119, and the
       lanes start on that marker.
     - `+test=withheld` (next epoch withheld, 164,020 cycles at 32 bins);
       `make latency` (marker to search start in every lane)
   * - R2. Beats in any order gave lane 3 eight writes in four cycles, and a beat before
       its epoch was stamped with the previous millisecond.
     - serious
     - Beats come in ascending order, beat 0 first with the epoch. Others are dropped
       and flagged, and their window is not searched.
     - `+test=beats`; `make latency` (beats on consecutive cycles, every lane)
   * - R3. The result station's select stood between `rin_*` and its register, and an
       extra register made lane 0's survivor take 9 cycles.
     - moderate
     - Inputs may pass the station's select. The top's result register drives `res_*`.
     - `make latency` (records of all lanes colliding)
   * - R4. With two bins a pass, both bins wrote one two-port SRAM in the same cycle,
       and an edge needed 10 reads in 8 cycles.
     - moderate
     - The second bin runs one cycle behind, and the back end fetches one parity while
       it combines the other.
     - `+test=workload` at the chosen `PATTERNS_PER_CYCLE` of 2 (162 cycles per
       cell-bin). The value 4 is not the design's and has no committed test.
   * - R5. A reset of one side during a transfer let the receiver load torn data.
     - moderate
     - Held data without reset, a receiver that loads only on a synchronized request
       and clamps each field.
     - `+test=reset_sweep` (resets at 26 offsets of a transfer)
   * - R6. The west port took a beat while lane 0 was still in reset.
     - moderate
     - Every core register leaves reset on the same edge.
     - `+test=reset_core` (beat in the first cycle after release, an epoch there with
       `WINDOW` 0); `make xcheck`
   * - R7. A change of `WINDOW` made a window half stale, and it was searched.
     - moderate
     - Windows open only at an aligned epoch. Only complete windows are searched.
     - `+test=config` (`WINDOW` and `ENABLE` changed mid-window)

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. After `rst_n` alone the engine's configuration depended on the phase of the
       last transfer, and after `hresetn` alone the register file and the engine
       disagreed.
     - moderate
     - The register file sends its whole configuration again and again, so both sides
       agree within two transfers after either reset.
     - `+test=reset_core`; `+test=reset_ahb` (a search after `hresetn` uses the reset
       set); `+test=reset_sweep`
   * - S2. The first AHB-Lite write after `hresetn` was lost behind the reset
       synchronizer when `hready` came from another slave.
     - moderate
     - `hresetn` clears the register file directly, as AHB-Lite releases it
       synchronously.
     - `+test=reset_ahb` (write in the first cycle with `hready` held high)
   * - S3. A window could be searched with `BIN_START` new and `BIN_STEP` old.
     - moderate
     - `BIN_*` are held until `CTRL.BIN_COMMIT`, so the set changes as a whole.
     - `+test=config` (writes without commit, commit mid-window)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1. An overrun or incomplete marker during a search copied a new bin set into
       the lanes, and a disable two cycles after a complete marker gave lanes 0 and 3
       different sets.
     - serious
     - The active set is copied only on a complete marker, and a lane takes it only
       when it starts a search.
     - `+test=config` (20 trials of a disable meeting the closing beat, each searched
       window with one whole set); `+test=overrun`
   * - D2. Lanes 2 and 3 wrote the closing beat after their search started, on a
       single-port SRAM.
     - moderate
     - Those writes go to their own buffer before the first read, two cycles after
       `search_start`.
     - assertion in `bse_window_buffer` in every bench run; `make latency`
   * - D3. The two documents named different bin sets for a window.
     - moderate
     - The set committed before the window closed, with a stated uncertainty of two
       transfers.
     - `+test=config`
   * - D4. Lane 0's `sin_*` come through the timer and the normalizer, so a budget
       taken from register-driven neighbours fails in position 0.
     - moderate
     - The top registers the stamped beat once more (the bus register), so lane 0's
       inputs come from a register too. Lane 3's west-port-to-SRAM latency becomes 8,
       at its bound.
     - `make latency` (5 + k cycles in lane k); top placement run; flat timing across
       both levels is still to run
   * - D5. The held-data registers could reload during the sender's reset.
     - moderate
     - Their load enable comes from a state register that the reset clears.
     - `+test=reset_sweep`
   * - D6. `STATUS` and the list after a reset of one domain were described wrongly,
       and the W1C path was missing.
     - moderate
     - The reset table and the status transfer are stated for each register group.
     - `+test=reset_core`; `+test=reset_ahb`; `+test=overrun` (W1C)
   * - D7. In test mode the lanes' clears still came from a clocked reset register.
     - moderate
     - `test_mode` reaches every consumer, and a multiplexer after each reset register
       passes `rst_n`.
     - `+test=reset_core` (test-mode reset, a window searched with `test_mode` 1);
       `make lane-scan-shift`
   * - D8. With two bins a pass and an odd `BIN_COUNT`, the unused bin reached the peak.
     - moderate
     - The second bin of the last pass is masked.
     - no committed test, since the design's value is 2
   * - D9. The opening beat was normalized with the old `NORM`.
     - moderate
     - The gain of the next beat is chosen a cycle ahead from the pending value.
     - `+test=normal` (four `NORM` values)
   * - D10. Whether the epoch that closes a window also opens the next was unstated.
     - moderate
     - It does, in the same cycle.
     - `+test=beats` (millisecond 119 without beat 15)
   * - D11. The stated status latency was shorter than a transfer allows.
     - minor
     - Two transfers are stated.
     - the bench reads `STATUS` after that time
   * - D12. An `ENABLE` clear shorter than a transfer could be missed.
     - minor
     - A value must be held for two transfers, and the outcome at the closing beat is
       free.
     - no test, since the outcome is free
   * - D13. A missing epoch flag shifted a window by one millisecond and it was still
       searched.
     - minor
     - A beat dropped inside an open window makes the window incomplete.
     - `+test=beats` (stray and missing epochs)
   * - D14. The survivor latency was counted by another rule than the west path.
     - minor
     - Both count to the capturing register's edge.
     - `make latency`
   * - D15. The eight-strongest list had no published copy, so reads showed a partial
       list.
     - minor
     - The list is copied when the 128th record has been sent.
     - `+test=normal` (list read during and after a search)
   * - D16. The lane floorplan was sized for one parameter value only.
     - minor
     - The core is sized from the first synthesis at the chosen value.
     - Lane synthesis count run

Review of the bus register and the register region
--------------------------------------------------

The fourth review covered the top's bus register, the register region at the east end
of the band and the move of the eight-strongest list into that region.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1. The register region was sized without the list, so the list's 432 flops
       alone would have filled it to 71% and all of its logic to 88%.
     - serious
     - The floorplan counts every cell of `u_result_out` outside the result register's
       fan-in in the register region. The band is 204.12 um tall at 51.5% fill, and the
       east column keeps a floor of 40.32 um.
     - Top route of the list run; `make top-bus-plan`
   * - B2. A status transfer during a window's records would publish a partial list.
     - moderate
     - The held copy loads only while the list is complete, from the 128th record to
       the next window's first. The rule is now stated with the configuration.
     - every bench run (`LIST window W unchanged during window V` and
       `LIST window W checked`)
   * - B3. The bus plan had no segment from the result register up to the list.
     - moderate
     - The segment and the list, as a tap of the result register, are in the plan, and
       the check holds the list's registers to the register region.
     - `make top-bus-plan`, `make top-bus-plan-routed`
   * - B4. The lane budgets still took lane 0's `sin_*` from the input register through
       the normalizer, which missed the 5.0 ns input budget by 3.70 ns.
     - minor
     - Lane 0's source is the bus register, and the split rests on the crossing of the
       window SRAM.
     - lane sign-off port budgets; `make flat-timing`
   * - B5. The specification and the bus plan placed the core side of `bse_cfg_sync`
       differently.
     - minor
     - Both place it at the west end of the band. The configuration word crosses the
       band under the crossing bound of one `clk` period.
     - top sign-off slack (`set_max_delay` on the crossings)
   * - B6. The bus plan put the sum band over window SRAM 1 and the result band over
       SRAM 0, against its own pin heights.
     - minor
     - The names are swapped to match the heights.
     - `make top-bus-plan` (pin heights)

Review of the supply hookup at the strap ends
---------------------------------------------

The fifth review covered the change of Release 1.2, in which the TopMetal2 straps reach
the west and east die edges and the chip feeds each strap at its two ends. The reviewer
had the requirements and the specification, and worked the cases with a resistor model
of the straps of its own and with the kit's DRC deck on layouts of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. The 1.5% shares are judged with the pins as ideal sources, so the drop along
       the straps has no share of its own. A lane still inside its 1.5% could push the
       block over 3% when fed at the strap ends.
     - moderate
     - No new share. The end-fed drop of the top is added to the lane's own figure of the
       same build at every `make signoff`, so a lane change is judged with the straps.
       Giving sign-off the strap ends as its sources was not done in this release.
     - `make top-ir-end-fed` (1.845% and 1.854%, Release 1.2 run)
   * - S2. A chip that feeds one edge only doubles the strap drop, and the correlator bank
       lies on the west edge.
     - moderate
     - The integration notes ask for both ends and give the one-edge figures.
     - `make top-ir-end-fed IR_ENDS=west` and `IR_ENDS=east` (2.902% and 2.815% on the
       worse rail, Strap ECO run)
   * - S3. The plan names no corner for the static drop, while timing is held at the slow
       corner, where 3% is 32.4 mV.
     - minor
     - Since Release 1.3 sign-off judges power and drop at the slow corner, and the
       end-fed drop is measured at both the slow and the typical corner.
     - sign-off's `ir` check; `make top-ir-end-fed` and `make top-ir-end-fed-typical`
   * - S4. The kit's deck passed two wide TopMetal2 lines 4 um apart (TM2.bR), so it
       cannot judge a chip strap drawn too close to a block strap.
     - minor
     - The integration notes give the rule at the meeting, and the project's spacing
       check runs on a layout with the chip straps drawn.
     - `make top-strap-meeting` (fails on chip straps 4 um and 1 um apart)
   * - S5. The straps alone cover 20.3% of the outline on TopMetal2, against the kit's
       minimum global density of 25% (TM2.c), and the block obstructs TopMetal2 for the
       chip.
     - minor
     - None in the block. TM2.c is a global rule, so the chip's own TopMetal2 must bring
       the die to 25%. Stated in the integration notes.
     - not covered (sign-off's DRC leaves density out)

Status handshake ECO
--------------------

Release 1.3's testbench found a fault of the frozen RTL (row E1), which Release 1.4 fixes
by a functional ECO on the routed top. The sixth review covered that change. The reviewer
had the requirements, the plan's sections on clocks, resets and the transfers between
clocks, the interface's sections on resets and test, and the patched `bse_cfg_sync`, and
showed each case in a testbench of `bse_cfg_sync` of its own (`make status-handshake`).
It reviewed the fix as first written (row E1's receiver clear alone, then with the core-reset
marker). Rows E2 to E6 are its findings. Cases that the interface leaves out stay in the
testbench as listed misses and run under `make status-handshake-limits`.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1. After a test-mode reset of `rst_n` alone with both clocks held, applied while a
       status transfer is open, `STATUS.CORE_RESET` is never set. The register file's
       `status_acknowledge` still holds 1, so the core's first transfer after the
       release, which carries the reset flag, is taken as acknowledged on its second
       `clk` edge and never loaded (held reset 7 of `reset_held_core`, clocks stopped after
       core cycle 38697, `STATUS` read 0x2000 for 0x2800 at cycle 38992).
     - serious
     - In test mode `rst_n` also clears the `hclk` side of the status transfer
       (`u_hclk_handshake_reset_mux`), so both sides leave the reset idle and the core's
       first acknowledge answers its own request.
     - `+test=reset_held_core` (passes on the ECO's RTL and both netlists);
       `make status-handshake` (`held_core_reset`, 110 holds, fails on the frozen RTL)
   * - E2. The mirror case: after `hresetn` alone with the clocks held, while the core holds
       a request that it has already seen acknowledged, the register file loads the stale
       request on its third `hclk` edge while the core starts a new transfer and changes
       the held words (46 of 801 `clk` start offsets from -20 to +60 ns).
     - moderate
     - In test mode either reset clears both sides of both transfers: `hresetn` also clears
       the core side (`u_clk_handshake_reset_mux`), and `rst_n` the register file's side.
     - `make status-handshake` (`held_ahb_reset_status_words`, `held_ahb_reset_sweep`)
   * - E3. In test mode with the clocks running, `rst_n` falling 0.2 ns before the `hclk`
       edge that takes a pending status load changes `status_load` and `core_reset_seen`
       at that edge, ahead of registers that only `hresetn` clears.
     - minor
     - The interface now requires a test-mode reset to be applied with both clocks held
       (section Reset with the clocks held), as a tester does.
     - listed miss, `make status-handshake-limits` (`test_core_reset_near_hclk_edge`)
   * - E4. In functional mode, `rst_n` alone falling 5 ns after `hresetn` alone has ended
       never sets `STATUS.CORE_RESET`: with no status transfer since `hresetn`, the register
       file cannot tell the core reset from a reset of both.
     - minor
     - None in the design. The interface states that a core reset before the register
       file's first status transfer after `hresetn` is reported as part of a reset of both.
       In test mode the core-reset marker reports it.
     - listed miss, `make status-handshake-limits` (`core_reset_after_ahb_reset`);
       `make status-handshake` (`test_core_reset_after_ahb_reset`)
   * - E5. With the core-reset marker, one held core reset set `STATUS.CORE_RESET` twice:
       on the first `hclk` edge, and again after software had cleared it, by the fresh
       status transfer.
     - minor
     - The test-mode clear also drops the register file's baseline, so the fresh transfer
       counts the events from zero without reporting the reset again.
     - `make status-handshake` (`held_core_reset_cleared_once`)
   * - E6. In test mode with the clocks running, both resets low and `hresetn` rising 60 ns
       before `rst_n`, the marker sets `STATUS.CORE_RESET`.
     - moderate
     - As E3: a test-mode reset is applied with both clocks held, so both resets have
       risen before the first clock edge.
     - listed miss, `make status-handshake-limits` (`test_both_resets_ahb_first`)

Clock gating of Release 2.0
---------------------------

Release 2.0 stops the clock of each lane's search pipeline between searches, gates the
top's registers that wait for events, and takes the status handshake fix into the RTL. The
seventh review covered that change. The reviewer had the requirements, the changed
specification and the interface, read the RTL to build cases, and ran each case in
simulation: the gated RTL beside the ungated RTL with the status fix on the same stimulus
(about 42 million cycles at both pattern counts, with resets, mode changes, overruns and
disables around the last beat, and no mismatch), and testbenches of its own for the cases
below. Before the review, runs from a random start had shown that gated registers keep
their start values when a reset is low from the start of a simulation, so every gate whose
registers have a reset is also open in reset (section Lane clock gating). Rows G1 to G4 are
the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. In test mode, with the clocks held right after the `hclk` edge that loads a
       status transfer, a pulse of `rst_n` alone sets `STATUS.CORE_RESET` 1.0 ns after the
       restart, and after software clears it the fresh transfer sets it again 80 ns later.
       `status_loaded`, cleared only by `hresetn`, restored the baseline on the first edge.
     - minor
     - The baseline is restored only by a load while the core-reset marker is set, which
       it is not on the first edge after the reset.
     - `make status-handshake` (`held_core_reset_after_load_0` to `_7`; `_0` fails on the
       RTL before the fix)
   * - G2. With `NORM` changed during a window and the next window's epoch in the cycle
       right after beat 15 of millisecond 119, a gain gate with its enable inverted gives
       the new window's opening beat the old gain, and all 128 records differ. The
       mutant of that enable survives the bench.
     - minor
     - None in the design, which gives the new gain. The bench leaves at least one idle
       cycle between milliseconds, so no bench run reaches a window boundary without one.
     - not covered by the bench: listed survivor (Release notes, section Release 2.0,
       Known gaps); shown by the review's own testbench, which is not kept
   * - G3. The specification gave the lane gate's enable as `search_start || stat_busy`
       and said that `search_clk` has edges only during a search, while the RTL also opens
       the gate in reset (57 edges in 57 cycles of reset). The gain, record and event gates
       were not listed as open in reset.
     - minor
     - The specification states every gate's reset term and its reason.
     - specification, sections Lane clock gating and Top clock gating
   * - G4. The specification said that 2,014 of the lane's 2,432 registers are on
       `search_clk`, 808 of them behind a fine gate. The read capture registers are on
       `clk` behind their own gates.
     - minor
     - 1,886 on `search_clk`, 680 of them behind a fine gate, and 405 behind a fine gate
       on `clk`, counted on the synthesized lane.
     - specification, section Lane clock gating

Idle gating of Release 2.1
--------------------------

Release 2.1 gives each lane's result queue a clock gate of its own and moves the top's
input register data (`in_beat`, `in_data`) behind the gain gate. The eighth review covered
that change, with two parts that were later withdrawn (Clock power run): a fanout split of
the rotator's sum registers, after which the lane no longer routed, and `res_data` behind
the record gate, whose branch arrived too late for the port registers' spread. The reviewer had the requirements and the changed specification,
read the RTL to build cases, and compared the changed top with the previous one at every
port in every 0.5 ns of all 12 bench runs, from a reset and from a random start, with no
mismatch after the first reset. A testbench of its own drove each changed module beside
its previous version with random traffic for 16 million cycles (the queue full for about
280,000 of them, with about 5,400 asynchronous resets) without a mismatch, with `scan_en` raised in bursts and the test mode changed with the
resets settled. The top's comparison ran, among the 12, the bench's reset runs
(`reset_core`, `reset_ahb`, `reset_sweep`, `reset_held`, `reset_held_core`), `withheld`,
whose survivors leave after the window's last millisecond, and `workload`, in which the
four lanes' survivors meet. It
found no fault in the gated RTL. Rows H1 to H3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1. The lane's tree stage sources a new script that was not in the change, and the
       stage's input hash took a missing file without an error (`cat` failed inside a
       pipe whose status was that of `sha256sum`), so the stage would have run on a clean
       checkout and stopped at the missing script.
     - serious
     - The script is part of the change. The lane's hashes and the top's stamps run with
       `pipefail`, so a missing input stops make.
     - `make signoff` from a clean clone (Release 2.1 run)
   * - H2. The specification's register counts were those of Release 2.0 (317 of the
       top's registers clocked in every cycle, 141 of the lane's taking every idle edge).
     - minor
     - Counts from the synthesized netlists of the change.
     - specification, sections Top clock gating and Lane clock gating
   * - H3. The specification said that no register of the result station is clocked
       between records, while `rout_valid` stays on `clk`.
     - minor
     - The station's text names `rout_valid` as the one register clocked between records.
     - specification, section Result chain

The review also named two timing risks that only the rebuilt top could settle. The first,
`res_data` on the record gate's tree, was confirmed at the top's tree stage (0.83 to
0.99 ns after the mean clock arrival, against 0.5 ns), and `res_data` went back to the
clock tree. The second, the 132 input registers on the gain gate's tree across the west
column, changes their hold from `sum_data` and their spread against `in_valid`. It is
judged by the top's sign-off (slack and clocks), which passes on the top's working build of
`e3330fb` (Clock power run).

Station regions of Release 2.2
------------------------------

Release 2.2 gives the top's three bus stations floorplan regions of their own beside the
pins that they serve, drives every `sout_*` and `rout_*` pin of the lane from a buffer at
the lane's edge, keeps the station groups alone through routing, and moves late port
registers up their clock trees. The ninth review had the requirements and the changed bus
plan, and measured its cases on the placed, clocked and routed databases of a trial top
built with stations sized for 55% fill and the gain register in the column, and on the
lane's routed database. Rows S1 to S9 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. With both sum-bus stations at the foot of the column, the normalizers fill the
       column above them (normalizer 14's cells at a mean y of 1,443 um), and the input to
       bus register margin fell from +1.659 to +0.090 ns on the routed trial before its
       ECO. With the gain register at the foot as well, gain to bus register missed setup
       by 0.371 ns at placement.
     - serious
     - The gain register stays with the normalizers in the column. The route stage and
       the ECO repair the input to bus register paths.
     - top sign-off slack and `make flat-timing` (Bus plan run)
   * - S2. The result register's 66 registers came 0.62 ns after the mean clock arrival
       at the tree stage (0.80 ns routed), against sign-off's 0.5 ns, because the
       region's root and delay chain, legalized in its nearly full region, stood up to
       190 um apart.
     - serious
     - The result register's root and chain stand in the free rows of the east column
       above its region, and the sum-bus stations get a root of their own above them.
     - sign-off's clocks check (port-register spread) on the rebuilt top (Bus plan run)
   * - S3. With every group dissolved at the route stage, its legalization moved two bus
       registers and 27 ties out of their stations, and the routed bus plan check failed
       them.
     - serious
     - The route stage keeps the station groups. The check judges a station by the extent
       of its registers, since ties join the region nearest them.
     - `make top-bus-plan-routed` (Bus plan run)
   * - S4. After the tree the input register's region was 78% full and the result
       register's 80%, and after routing 88% and 84%, against sizing at 55%.
     - moderate
     - Stations are sized for 45% fill, and the floorplan check holds each station region
       to at most 46% at the scan stage.
     - `make top-check-floorplan`
   * - S5. Each `sum_*` input took two or three delay cells for hold, because the input
       register's clock came up to 0.47 ns after the input delays' reference at the fast
       corner, and the plan listed port buffers only.
     - moderate
     - The sum-bus stations get their own clock root and delay chain, and the plan names
       the hold cells of each station segment.
     - sign-off hold; `make top-bus-plan-routed` (Bus plan run)
   * - S6. Measured on the lane's routed database, 26 `sin_*` bits run over the plan's
       1,000 um (up to 1,308 um), some of them 844 um on Metal3 along the south edge of
       window SRAM 0, and `rin_data[62]` runs about 820 um on Metal3 above window SRAM 1.
       Release 2.1's lane has the same routes.
     - serious
     - Open: global routing takes about 60 of the 150 sum-bus nets across window SRAM 0
       on Metal5 tracks up to 100 um above their band. The lane's route stage needs a
       change that keeps them in their band.
     - `make top-bus-plan-routed`, listed as a miss (Bus plan run)
   * - S7. Moving late port registers up their trees left five clock repeaters of the gain
       clock without a load.
     - minor
     - A buffer left without a load is removed.
     - sign-off's electrical check
   * - S8. The plan named the gain register as a cell of the input register's station,
       named the `east` region as holding no cells while the result register's clock
       root stands there, and gave the lane output buffers' bar as 30 um in its table and
       about 25 um in its text.
     - minor
     - The plan's Top floorplan and Segments sections are corrected.
     - the bus plan, sections Top floorplan and Segments
   * - S9. The tree stage repaired hold against the port delays that it read before its
       delay chains moved the mean clock arrival: its log gave +0.085 ns, while a fresh
       reading of the same database gave -0.184 ns at `sum_epoch`.
     - minor
     - The tree stage reads the constraints again before its repair.
     - the tree stage's hold against sign-off's (Bus plan run)

The review also named two risks. The result register to the eight-strongest list ran at
-1.079 ns on the routed trial before its ECO, against -0.881 ns in Release 2.1, and Metal4
carried 228 of its 254 tracks in the west column at y = 400 um, so the column has little
reserve.
