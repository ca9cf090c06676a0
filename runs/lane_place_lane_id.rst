Lane placement: the `lane_id` budget
====================================

With the scan enable buffered, the lane still missed by 0.85 ns. Every failing path
started at `lane_id`:

::

   6.000    6.000 ^ input external delay
   6.062 ^ lane_id[1] (in)
   ...
   9.807 ^ u_buffer.u_sram0.u_macro/A_MEN (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   -0.847   slack (VIOLATED)

The write select compares the station's beat index with `lane_id` and then drives the
filling SRAM's enable and address, with no register between them, as the specification
requires. The first SDC gave `lane_id` the 6.0 ns of the configuration inputs, which
come across the north band from the west column. `lane_id` is tied at the top and never
changes, so it now has the 40% of the period (3.91 ns) that the plan gives every other
static port, together with `test_mode`, `scan_en` and `scan_in`.

.. list-table::
   :header-rows: 1

   * - `lane_id` input delay
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - 6.0 ns
     - -0.85
     - -47.69
     - `u_sram0/A_MEN`
   * - 3.91 ns
     - +0.83
     - 0.00
     - `u_result_station.queue_tail[20]` from `rin_valid`

Figures are at the slow corner with 5% OCV, ideal clocks and placement parasitics.
