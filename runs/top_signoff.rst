Top sign-off
============

The routed top (the Top route of the list run) went through two whole sign-off runs and
the project's own checks across the levels. The lane had passed its own whole run on the
same GDS and RTL.

First run
---------

DRC (2,097 s with the lane as a black box), LVS, routing, antennas, grid, placement,
electrical, constraints, macros and the bench passed. The rest failed on three causes:

- The delay chains of the tree named their nets like their cells, and every check that
  reads the netlist stopped::

     final.v:23255: ERROR: Cannot add cell `\north_clk_delay3048' because a signal with
     the same name was already created

  The nets now take a suffix of their own.
- One hold path missed at every corner, in both modes, a scan hop from an ungated
  register into the gated branch of the bus register::

     hold/func/slow_1p08V_125C: -0.11229 ns, u_sum_in/bus_complete$_DFF_PN0_/Q to
     u_sum_in/bus_data[112]$_DFF_P_/SCD

  The gated branch is 1.83 ns behind the launching register, and a hold buffer of
  0.67 ns did not cover it. The ECO's own extraction read this hop above its repair
  margin, while the same session with sign-off's SPEF read -0.126 ns.
- One clock port register sat 0.515 ns ahead of the mean (limit 0.5 ns),
  `u_cfg_sync/held_fresh` behind the status gate.

`structure` also named 17 unread AHB-Lite inputs, `htrans[0]` and `hwdata[31:16]`,
which the register map does not use. They are listed under `[[allow]]` with their
reasons.

ECO round
---------

The ECO now also

- gives each port register that its own timer reads more than 0.25 ns (clk) or 0.35 ns
  (hclk) ahead of the mean a delay cell in front of its clock pin, since sign-off read
  `held_fresh` 0.514 ns ahead where the ECO read 0.345 ns;
- puts a delay cell in front of the scan input of every scan hop between registers
  behind different clock gates whose hold slack it reads under 0.3 ns (414 hops);
- repairs hold with 0.15 ns of margin.

A first attempt inserted these cells before the incremental global route had started,
and 106 of their nets stayed without wires (`106 nets without wires, first
scan_hop_delay_net4002`). They now go in after it.

Flat timing
-----------

`make flat-timing` on the first run's databases (the top's netlist and SPEF, and the
lane's, read with `read_spef -path` for each of the four copies)::

   flat func slow: setup WNS 0.087 ns, TNS 0.000 ns, hold WNS -0.126 ns, 0 drivers without parasitics
   flat func fast: setup WNS 3.597 ns, TNS 0.000 ns, hold WNS -0.118 ns
   flat shift slow: setup WNS 1.727 ns, TNS 0.000 ns, hold WNS -0.126 ns
   flat shift fast: setup WNS 6.860 ns, TNS 0.000 ns, hold WNS -0.118 ns

The only miss is the scan hop above. 952 drivers have no net to annotate (dummy clock
loads, unread SRAM outputs inside the lanes and unread input ports) and are not counted.

Other checks on the first run's database
----------------------------------------

- Scan shift through all 20 chains (the top's four and the lanes' sixteen, through the
  lanes' final netlists): 5,983 bits compared, 0 mismatches.
- TopMetal2: 70 shapes, 2,380 wide pairs side by side, none closer than 5 um.

Second run
----------

With the ECO round above (605 cells added or resized, 1,137 nets rerouted, no router
violation) the whole run gave::

   SIGNOFF OPEN bse_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup, func, slow
     - +0.083 ns (timing checks alone)
     - +0.034 ns
   * - hold, worst corner
     - -0.112 ns (slow, scan hop)
     - +0.098 ns (fast)
   * - clock port skew, clk
     - 0.515 ns of 0.5
     - passes
   * - netlist checks (gatesim, equiv, rtl, structure, crossings, power, ir)
     - stopped on the names
     - pass
   * - DRC, LVS, routing, antennas
     - pass
     - pass
   * - IR drop, top
     - not reached
     - 0.101% (1.2 mV)
   * - power, whole design, typical
     - not reached
     - 113.4 mW
   * - top's own cells, buffers and ties aside
     - 12,426
     - 12,426
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The figures are in `runs/signoff.csv`, written by this run with `--record`.

The project's own checks on the second run's databases:

- `make flat-timing`::

     flat func slow: setup WNS 0.034 ns, TNS 0.000 ns, hold WNS 0.194 ns, TNS 0.000 ns, 0 drivers without parasitics
     flat func fast: setup WNS 3.597 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns, 0 drivers without parasitics
     flat shift slow: setup WNS 1.727 ns, TNS 0.000 ns, hold WNS 0.253 ns, TNS 0.000 ns, 0 drivers without parasitics
     flat shift fast: setup WNS 6.860 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns, 0 drivers without parasitics

- `make top-bus-plan-routed`: 4,001 items checked, 0 failed, longest channel wire
  21.36 um.
- `make tm2-spacing`: 70 TopMetal2 shapes, 2,380 wide pairs side by side, none closer
  than 5 um.
- `make top-scan-shift`: all 20 chains, 5,983 bits compared, 0 mismatches.
- `make xcheck-netlist`: the four-state reset check on the final netlists of both
  levels passes (3,011 `clk` and 1,470 `hclk` cycles checked). On a netlist `scan_out`
  is the last flop of a chain, which no reset clears, so it is not checked there; the
  first netlist run, with it, failed on exactly that.
- `make top-check-floorplan`: four lanes in a row in R0, channels of 20.16 um with no
  cell, the west column and the register region at 51.5% once the flops are scan flops,
  and every port on its side. On the floorplan database, before the scan flops replace
  the plain ones, the same rule failed (48.4% and 43.0%), which is why it is judged
  after scan.
- `make top-clock-report`: `clk` registers at 2.471 to 3.984 ns of insertion at the slow
  corner, worst clock slew 0.135 ns. These insertion figures lie below the arrivals in
  sign-off's path reports, for a reason not established.

Clean build
-----------

`make signoff` then ran as one command in a fresh clone (commit `0fbfe5a`, before the top
floorplan check was added), from sources to GDS at both levels, in 94 minutes::

   PASS lane-signoff (1834 s)
   PASS top-signoff (3595 s)
   PASS flat-timing (92 s)
   PASS tm2-spacing (4 s)
   PASS top-bus-plan-routed (3 s)
   PASS xcheck-netlist (61 s)
   PASS latency (10 s)
   PASS xcheck (2 s)
   PASS handoff (30 s)
   9 passed, 0 failed

The lane gave SIGNOFF PASS and the top SIGNOFF OPEN on the mutant bar alone, with
`record` passing at both levels, so the figures lie within 2% of those above. The top's
ECO read the same figures to the picosecond (414 scan hops, 605 cells, 1,137 nets), and
flat timing gave the same slacks. `lock` was not applicable in the clone, which has no
locked copies beside it.

Not completed: the kit's antenna deck, made stricter as for blocks with abstracts, ran
on the top's GDS for 90 minutes and was stopped by its time-out in rule Ant.i.
