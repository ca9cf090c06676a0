Lane placement: scan enable held in the flow
============================================

The first placement of the lane read the functional SDC as it is, with `scan_en` held
at 0 by case analysis. Detailed placement ended at a WNS of -6.48 ns. The worst paths
ended on the window SRAMs' `A_MEN` pins with a library setup time of 6.5 ns:

::

   1    0.006    4.821    0.143    9.460 v _21954_/Y (sg13g2_a21oi_1)
                 6.428    0.000    9.460 v u_buffer.u_sram0.u_macro/A_MEN
                         -6.508    2.977   library setup time

The gate that drives `A_MEN` has a load of 6 fF, and its output slew comes from its
other input, which is `scan_en`. After scan replacement the `scan_en` net reaches 2,433
flop enables and the SRAM wrappers, and its only driver was the port buffer
(`sg13g2_buf_1`). The resizer leaves a net that is constant under case analysis alone,
so the net was never buffered and its 4.8 ns slew reached the SRAM enables.

The flow now removes the case analysis on `scan_en` after reading the SDC, so that the
enable net is buffered and shift paths get hold repair later. The sign-off modes still
hold `scan_en` at 0 and 1. The next run gave a WNS of -0.85 ns, on a path from
`lane_id` (see the record of the `lane_id` budget).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - `scan_en` held at 0
     - -6.48
     - -23.90
     - `u_sram0/A_MEN`
   * - `scan_en` free
     - -0.85
     - -47.69
     - `u_sram0/A_MEN`

Figures are at the slow corner with 5% OCV, ideal clocks and placement parasitics.
