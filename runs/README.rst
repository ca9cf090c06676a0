Runs
====

Each row is one run of the flow that decided something. Figures are at the slow
corner with 5% OCV unless the record says otherwise. A record of each run is in the
file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
