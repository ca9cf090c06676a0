Lane synthesis: patterns per cycle
==================================

The lane was synthesized with the project's flow settings (ABC area script, SRAMs as
kit macros) at the planned `PATTERNS_PER_CYCLE` of 2 and, for the count only, at 4. The
buffers that ABC inserts are removed before counting, as the floorplan stage does.

.. list-table::
   :header-rows: 1

   * - `PATTERNS_PER_CYCLE`
     - Cells
     - Cells without ABC buffers
     - Standard-cell area (um2)
   * - 2
     - 14,724
     - 13,932
     - 226,635
   * - 4
     - 32,301
     - 25,831
     - 413,612

The count at 2 lies nearest the planned 15,000 cells, so the default in the RTL stays
at 2, and the lane's core is sized from 226,635 um2. At 4 the combiner and the second
rotator almost double the logic. An earlier RTL without the `test_mode` port gave
14,008 and 25,879 cells, which leads to the same choice.

Both counts come from `make lane-pattern-count`:

::

   cells 14724 without ABC buffers 13932 macros 4 standard-cell area 226635 um2
   cells 32301 without ABC buffers 25831 macros 4 standard-cell area 413612 um2
