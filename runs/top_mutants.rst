Top mutants
===========

The top's mutant check caught 25 of the 30 drawn mutants against the specification's bar
of 26, and 19 of 20 in control logic against 14, up to Release 1.2. The draw follows the
RTL's text, which is frozen, so the same five survived in every run::

   signoff run signoff/bse_top.toml --only mutants -j 4      (313 s)
   survivor 3: rtl/bse_combiner.sv:77 u_lane1.u_combiner.data_valid[0] stuck at 1
   survivor 12: rtl/bse_lane_capture.sv:43 u_lane3.u_capture.sout_mark stuck at 1
   survivor 17: rtl/bse_sync.sv:11 u_cfg_sync.u_status_acknowledge_sync.stage1 is never reset
   survivor 30: rtl/bse_result_station.sv:38 u_lane0.u_result_station.rout_valid is never reset
   survivor 31: rtl/bse_addr_gen.sv:110 u_lane0.u_addr_gen.back_last_pass inverted

Three kinds of test were run against each survivor, in a scratch copy outside the
project, each with sign-off's mutated netlist beside an unmutated copy of the top and
every port compared 1 ps after every `clk`, `hclk`, reset and `test_mode` edge, once the
first reset had acted:

1. The nine bench runs, from all ones and from three random starts, with every port
   compared in every cycle rather than only where a valid qualifies it (108 runs).
2. Resets of legal length (100 ns, core alone, both, and core in test mode) injected into
   both copies alike in every cycle of the sequence that writes the mutated register, and
   in the cycles just after it (10,601 resets in 87 runs).
3. Directed runs at each register's readers: the extra fetch loads of survivor 3, the
   cycles after a marker for survivor 12, every cycle of a status transfer for survivor 17,
   the cycles in which lane 0 presents a record for survivor 30, and every offset up to 9
   edges after a slot end for survivor 31.

No run showed a difference at any port. The harness was seen to fail: it flags mutants 8
and 15, which the bench catches, and it flagged differences before the first reset had
acted until its comparison started after reset.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no legal sequence reaches a port
   * - 3
     - Fetch register 0 reloads in idle cycles and in edge slots that fetch nothing. A valid
       edge's registers are reloaded by their own fetch before the term load, and other
       terms feed an edge that the peak drops.
   * - 12
     - Lane 3's sum-bus outputs are open, and the lane reads `sout_mark` only together with
       `sout_complete`, which is set only with the marker.
   * - 17
     - The stage differs only while the core is in reset. The acknowledge falls within 3
       `hclk` edges (60 ns) of `rst_n`, and the core leaves reset at least 100 ns later.
       Read from the RTL and not simulated: were `hclk` stopped during the core's reset
       with a status transfer open, the stage would leave reset at 1, the sender would skip
       the transfer that the unmutated design sends into the stopped domain, and
       `STATUS.CORE_RESET` would differ after the next transfer. The interface excludes
       this, since each reset is held with both clocks running.
   * - 30
     - The register loads 0 on the first `clk` edge of any reset, while its only reader,
       lane 1's station, is in reset too.
   * - 31
     - The inverted value toggles between loads, and its only reader takes it 8 edges after
       each load, when it shows the loaded value again.

The bench was not changed, since no test could tell any survivor from the design. The item
stays in `signoff/pending` with these reasons. This is simulation and argument, not a proof:
sign-off's own proof of each was undecided, because its model leaves the resets free and
runs one clock.

Resets with the clocks held
---------------------------

Survivors 17 and 30 were argued equivalent because each register loads its reset value
on the first `clk` edge of a reset held with both clocks running. In test mode `rst_n`
and `hresetn` drive the clears directly, and a tester applies them with the clocks held,
which no bench run had done. The interface's section Test now specifies that reset, and
two bench runs apply it in test mode with `scan_en` 0 (Bench cases, section Resets with
the clocks held):

- `+test=reset_held` opens with a held reset of both domains from power-up (the
  simulator's random start, and all ones at gate level), then holds the clocks while
  windows fill, in the 8 cycles before a burst of records and 2 cycles into it, while
  records are sent, and at 60 instants one `clk` or `hclk` cycle apart across the
  configuration and status transfers. It pulses both resets or `hresetn` alone, checks
  every result and AHB-Lite output during the pulse and every record, register, `STATUS`
  and list value after it, and ends out of test mode with a window searched and compared.
  It passes, in 2.0 s.
- `+test=reset_held_core` applies the same holds with `rst_n` alone. It fails on the
  design (below).

The official check cannot count mutants while a run fails::

   signoff run signoff/bse_top.toml --only design,bench,mutants -j 4
   FAIL  bench        14 of 15 items passed, 19 s
           fail run/test=reset_held_core,seed=11: BENCH FAIL after 10 errors, after: ERROR
           382478.7 ns, cycle 38992: hrdata of 008: expected 00002800 (mask ffffffff) got 00002000
   OPEN  mutants      0 of 1 items passed, 24 s
           error run: with no mutant on, run test=reset_held_core,seed=11 of bse_tb does not
           pass on the RTL as Yosys reads it

In a copy of the project whose top bench leaves out `reset_held_core` and keeps
`reset_held`, the same check reaches the bar. The copy was first made by hand, where the
pending row still stood; `make top-function-measure` now makes it, without the top's
pending rows, and runs design, bench, coverage and mutants there (in CI too)::

   FAIL  mutants      2 of 3 items passed, 271 s                 (copy by hand)
           fail pending/*: nothing fails under the pending row bse_top:mutants: remove the row
   PASS  mutants      2 of 2 items passed, 196 s                 (make top-function-measure)
           86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
           95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)
           note: survivor 3 (all): rtl/bse_combiner.sv:77: u_lane1.u_combiner.data_valid[0] stuck at 1
           note: survivor 12 (all): rtl/bse_lane_capture.sv:43: u_lane3.u_capture.sout_mark stuck at 1
           note: survivor 17 (all): rtl/bse_sync.sv:11: u_cfg_sync.u_status_acknowledge_sync.stage1 is never reset
           note: survivor 31 (all): rtl/bse_addr_gen.sv:110: u_lane0.u_addr_gen.back_last_pass inverted
           note: survivor 100 (control): rtl/bse_peak.sv:90: u_lane3.u_peak.merge is never reset

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught of 30 (bar 26)
     - Caught of 20 in control logic (bar 14)
     - Survivors of the 30
   * - nine runs (Release 1.2)
     - 25
     - 19
     - 3, 12, 17, 30, 31
   * - with `reset_held` (copy without `reset_held_core`)
     - 26
     - 19
     - 3, 12, 17, 31
   * - with `reset_held` and `reset_held_core` (the project's bench)
     - not counted
     - not counted
     - 

The bench was seen to fail on a mutant. Mutant 30 leaves lane 0's `rout_valid` at its
random start through the power-up held reset, and lane 1 forwards a record of zeros::

   held reset 1: rst_n and hresetn for 100 ns after cycle -1, clk first, the other 7 ns later
   ERROR 206.6 ns, cycle 4: record 0000000000000000 with no window due
   ERROR 76361.6 ns, cycle 7794: block 0: res_last 1 on record 127

Mutant 8 (`reg_window` never reset) is now also caught first by `reset_held`. Survivor 17
leaves the core's acknowledge synchronizer with the value it took at the last `clk` edge
before the stop. In the resets of both domains in `reset_held` the register file's
acknowledge is cleared as well (with `hresetn` alone the stage is not reset in the design
either), so
that value can only make the synchronizer show 1 on the first `clk` edge after the start,
which holds the first status transfer back by one edge. That transfer then runs as usual,
and `STATUS` shows the same values one `clk` cycle later, within the two transfers that
the interface allows. This was read from the RTL, and the copy's run of the mutant passed.
With `rst_n` alone the design itself loses the transfer (below), so `reset_held_core`
fails without any mutant and cannot count as catching this one. The copy's target was seen to fail
when told to leave out `reset_held` instead (bench FAIL, make exit 1). Survivors 3, 12 and 31 are not reached by the new runs and keep the
reasons above.

Design fault found
~~~~~~~~~~~~~~~~~~

`reset_held_core` fails in about half of its holds: after a held reset of `rst_n` alone,
`STATUS.CORE_RESET` is never set, and stays 0 for at least 3,000 cycles. A scratch build of
the bench with a monitor bound into `bse_cfg_sync` shows the cause at held reset 7 (clocks
stopped after core cycle 38697, `clk` started first and `hclk` 21 ns later). When the
clocks stopped, the core had dropped its status request and was waiting for the register
file's acknowledge to fall. The reset clears the core's request, its acknowledge
synchronizer and sets its reset flag, but the register file's `status_acknowledge`
(`hclk` domain) is not reset and still holds 1. On the second `clk` edge after the start
the core starts a transfer with the flag, its synchronizer takes the stale acknowledge on
the same edge, and the core drops the request on the third edge. The register file's
first `hclk` edge sees the request still high, so it never sees a new request and never
loads that transfer. The next transfer carries the flag cleared::

   379617.5 clk  rst_n=1 req=0 ack_sync=0 start=1 fresh=1 held_fresh=0
   379627.2 clk  rst_n=1 req=1 ack_sync=1 start=0 fresh=0 held_fresh=1
   379628.7 hclk req_sync=1 ack=1 load=0 received_fresh=0
   379637.0 clk  rst_n=1 req=0 ack_sync=1 start=0 fresh=0 held_fresh=1
   379676.1 clk  rst_n=1 req=0 ack_sync=0 start=1 fresh=0 held_fresh=1

In functional mode the rule of both clocks running prevents this, since the acknowledge
falls within 3 `hclk` edges of `rst_n` and the core stays in reset longer. The RTL is
frozen, so the run stays in the bench as a listed miss, and `bse_top` and `bse_top_eco`
carry pending rows for bench, coverage, mutants and gatesim. The lane's configuration runs
`reset_held` but not `reset_held_core`, since the fault lies in the top's status crossing
and the lane's registers see the same clears in both runs.
