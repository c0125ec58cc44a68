Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slacks are at the slow corner unless marked, in ns. A dash is a
figure that the stage does not give yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Cell area
     - Cells
   * - ``2026-12-25-lane-count``
     - ``f30a0d3``
     - synthesis, 3 to 5 lanes
     - -0.95 (estimate)
     - -
     - -
     - -
     - -
     - 0.557 mm2
     - 34,114
   * - ``2026-12-25-placement``
     - ``f30a0d3``
     - detailed placement
     - +0.43
     - 0
     - -
     - -
     - -
     - 0.691 mm2 (cells)
     - 34,114 at synthesis
