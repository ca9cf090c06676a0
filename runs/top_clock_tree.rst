Top clock tree: balancing against the lane
==========================================

The top was placed again on the changed RTL (bus register in `u_sum_in`, kept reset
registers, reset test multiplexers) and then taken through the clock tree, on the lane's
placement-stage abstract. Figures are at the slow corner with 5% OCV. The placement
figures are with ideal clocks.

Synthesis
---------

Synthesis stopped at once with the new RTL::

   ERROR: No such module: bse_reset_register

Slang names each instance's module after its path
(`bse_reset_register$bse_top.u_sum_in.u_local_reset`), so `SYNTH_KEEP_MODULES` could not
find the module by its source name. The reset registers are now kept by a canonicalization
hook (`flow/top/keep_modules.tcl`) that sets `keep_hierarchy` on every module whose name
starts with `bse_reset_register`. Scan replacement then keeps the ten reset registers and
the reset synchronizer apart, as intended.

Placement
---------

Placement needed no change. The worst path is now inside `u_result_out`, in the
eight-strongest insertion, and the sum bus leaves the west column from the bus register
with 7.23 ns to spare. A rerun from the same database gave +0.485 ns, since global
placement is not repeatable across threads::

   Startpoint: u_result_out/res_data[63]$_DFF_PN0_
   Endpoint: u_result_out/g_entry[6].info[9]$_DFF_P_
                                     0.826   slack (MET)

Clock tree
----------

The lane's abstract gives a clock insertion delay (`max_clock_tree_path`) of 4.95 ns at the
slow corner and 2.30 ns at the fast one, so the top's registers must be clocked about
4.95 ns after the lane pins.

The tree builder's own balancing put the lanes on a macro tree and inserted 513 delay
buffers in the register tree, many of them over the lanes. Moving them into the regions
stretched the tree::

   [INFO CTS-0036]  inserted 513 delay buffers
   adopted 1515 new cells into regions, 785 of them from over the lanes
   15.91 source latency u_sum_in/active_bin_start[4]$_DFFE_PN0P_/CLK ^
   -5.08 target latency u_lane1/clk ^

The top's registers were then 11 ns after the lane pins, and hold repair filled the east
column (`DPL-0016` on a hold buffer).

A second attempt built the tree without that balancing and put one delay chain in front of
the root of all top registers. Three stages reached the target on average, but the register
tree had become an H-tree across the die, and flops a few rows apart in the west column
were clocked at 8.13 ns and 10.53 ns.

The clock port now drives five roots in the band: one for the lane pins and one for each
region (west column, east column, register region, rest of the band). Each region's tree
is built on its own with `-clk_nets`, clock-gate outputs included, and a chain of
`sg13g2_dlygate4sd3_1` stages in front of each region's root brings the region's mean
latency to within half a stage of the lane pins' mean plus the insertion delay.

.. list-table::
   :header-rows: 1

   * - Region
     - Latency before the chain (ns)
     - Stages
     - Latency after (ns)
   * - west column
     - 3.49
     - 8
     - 9.19
   * - east column
     - 3.70
     - 8
     - 9.28
   * - register region
     - 3.51
     - 8
     - 9.45
   * - rest of the band
     - 2.60
     - 16
     - 9.17

The target was 9.46 ns (lane pins at 4.51 ns plus 4.95 ns).

The scan enable was left free for the flow, as in the lane, so that shift paths get hold
repair. Its own paths to the SCE pins then appeared at the functional period (-9.18 ns
into the `hclk` register file) and were taken out of the flow's timing with a false path
from `scan_en`. Sign-off holds that port constant in each mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - new RTL
     - detailed placement, ideal clocks
     - +0.826
     - 0.000
     - +0.069
   * - builder balancing
     - clock tree
     - not repaired (`DPL-0016`)
     - 
     - 
   * - one chain, one register tree
     - clock tree, before repair
     - -9.179
     - -5242.9
     - -5.494
   * - one root a region
     - clock tree, after repair
     - -2.896
     - -82.095
     - +0.006

Open
----

The remaining setup misses all end at lane pins. The abstract's `clk` pin has a capacitance
of 3.84 pF, because the lane's flops hang on it directly before the lane's own tree is
built. The top's buffers therefore drive the lane pins with a slew of 1.3 to 4.3 ns, and the
lane's setup tables give large values at that slew::

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
                   1.569    0.150   12.611 ^ u_lane2/clk (bse_lane)
                           -1.187   11.135   library setup time
                                    -2.896   slack (VIOLATED)

The lane's routed views will have a buffered clock pin and a different insertion delay, and
the chains are sized from them again then. Hold repair inserted 2,904 buffers, most of them
on paths into lane pins at the same slews, so that figure is an estimate too.
