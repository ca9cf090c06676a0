Release 1.3 run
===============

Commit `fbd3668` was cloned afresh into a new folder, with `build/` a link to an empty
folder, and `make signoff` ran once from it on 15 cores (115 minutes, with a CI run beside
it for the first 8). The clone was not advanced while it ran::

   PASS lane-signoff (1632 s)
   PASS top-signoffs (3629 s)
   PASS top-check-floorplan (3 s)
   PASS flat-timing (85 s)
   PASS top-clock-hops (139 s)
   PASS worst-paths (8 s)
   PASS top-eco-correlation (1 s)
   PASS tm2-spacing (3 s)
   PASS top-bus-plan-routed (3 s)
   PASS top-antenna-strict (477 s)
   PASS top-ir-end-fed (19 s)
   PASS top-ir-end-fed-typical (133 s)
   PASS top-strap-meeting (25 s)
   PASS xcheck-netlist (54 s)
   PASS top-function-measure (201 s)
   PASS latency (9 s)
   PASS xcheck (2 s)
   PASS handoff (371 s)
   PASS handoff-readback (126 s)
   19 passed, 0 failed

Once the top's sign-off step had ended, `signoff run --release` ran on the lane and on the
ECO's configuration from the same clone, each with a run folder of its own. The lane, the
routed top and the strap ECO's databases are byte-equal to those of the Release 1.2 run.
The hand-off views are equal to Release 1.2's but for the dates in the headers of the GDS
and SPEF files, and the read-back passed with the same 228 PASS lines and no FAIL.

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
     - SIGNOFF OPEN, 27 passed, open: bench, coverage, mutants, gatesim
     - not run
   * - `bse_top_eco`
     - SIGNOFF OPEN, 28 passed, open: bench, coverage, mutants, gatesim
     - SIGNOFF FAIL, 28 passed, failed: bench, coverage, mutants, gatesim

The four open items at the top come from one bench run, `reset_held_core`, which fails on
a fault of the frozen RTL (Top mutants run, section Design fault found)::

   OPEN  bench        14 of 15 items passed, 84 s
           fail run/test=reset_held_core,seed=11: BENCH FAIL after 10 errors, after: ERROR
           382478.7 ns, cycle 38992: hrdata of 008: expected 00002800 (mask ffffffff) got 00002000
   OPEN  coverage     1 of 2 items passed, 86 s
   OPEN  mutants      0 of 1 items passed, 321 s
   OPEN  gatesim      20 of 22 items passed, 444 s

`make top-function-measure` ran the top's design, bench, coverage and mutants on a copy of
the project whose bench leaves that run out::

   PASS  coverage     3 of 3 items passed, 13 s      (lines 99.317%, branches 99.202%)
   PASS  mutants      2 of 2 items passed, 200 s     (26 of 30, 19 of 20 in control logic)

The ECO's frozen items and goals passed as before (21 of 21, 8 of 8, no cell added,
removed, resized or moved, VDD and VSS rerouted), and its slack equals the top's (setup
+0.067228 ns, hold +0.046067 ns).

Power and drop at two corners
-----------------------------

Sign-off now judges power and the static drop at the slow corner (1.08 V, 125 C).
`make power-typical` ran the lane and the ECO at the typical corner in folders of their
own. Its ECO run counts each lane at the lane's sign-off power, which is the slow
corner's, so only the top's own cells come from it (power_mw less macro_power_mw); the
whole design at the typical corner adds four times the lane's typical power::

   bse_lane            slow  power 21.32 mW   ir 1.4067% (VDD), 1.39% (VSS)
   bse_lane            typ   power 26.43 mW   ir 1.4154% (VDD), 1.3984% (VSS)
   bse_top_eco         slow  power 91.41 mW   (own cells 6.13)   ir 0.0987%
   bse_top_eco         typ   power 92.85 mW   (own cells 7.56, lanes at 21.32)   ir 0.1008%
   end-fed, slow       PASS VDD: top 0.427% + lane 1.407% = 1.834%; VSS: 0.436% + 1.407% = 1.843%
   end-fed, typical    PASS VDD: top 0.429% + lane 1.415% = 1.845%; VSS: 0.438% + 1.415% = 1.854%

The end-fed drop fails when its power runs are of another corner than its supply; it was
seen to fail so (`IR_CORNER=typ` on the slow runs).

Release 1.2 against 1.3
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 run
     - Release 1.3 run
   * - bench runs of the top (lane)
     - 9 (9), all pass
     - 11 (10); `reset_held_core` fails on the design
   * - mutants caught, lane
     - 27 of 30
     - 27 of 30, 18 of 20 in control logic
   * - mutants caught, top
     - 25 of 30 (bar 26), 19 of 20
     - not counted by the tool; 26 of 30 and 19 of 20 without `reset_held_core`
   * - coverage of the top, lines and branches
     - 99.3%, 99.2%
     - not measured by the tool; 99.3%, 99.2% without `reset_held_core`
   * - sign-off's drop, lane (worse rail)
     - 1.415% at typical
     - 1.407% at slow (limit 1.5%); 1.415% at typical
   * - sign-off's drop, top (worse rail)
     - 0.101% at typical
     - 0.099% at slow (limit 1.5%); 0.101% at typical
   * - drop fed at the strap ends, VDD and VSS
     - 1.845% and 1.854% at typical
     - 1.834% and 1.843% at slow; 1.845% and 1.854% at typical (limit 3%)
   * - power, lane
     - 26.43 mW at typical
     - 21.32 mW at slow; 26.43 mW at typical
   * - power, whole design
     - 113.3 mW at typical
     - 91.41 mW at slow; 113.30 mW at typical (top's own 7.56 mW)
   * - top setup, hold (ns)
     - +0.067, +0.046
     - +0.067, +0.046

Not run: the top configuration's own `--release` run, the drop fed from one edge alone at
the slow corner, and density rules at either level.

`.ci/run` passed on fresh clones of `fbd3668` and of `99fa84b` (records only since), each
with an empty HOME: 9 of 9 steps in 481 s, with the top's coverage and mutants measured
without `reset_held_core` (199 s).
