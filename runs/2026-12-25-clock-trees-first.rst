Clock trees on regional taps, first build
=========================================

These runs used ``FLOW_VARIANT=backend`` on a frozen copy of the RTL taken at commit ``0037294``,
before the random-start and capture-start changes, with ``NUM_LANES=3`` and 8 threads.

The first build of the clock trees put a trunk from the west ``clk_core`` pin to the elbow, with
one branch each to the elbow, the east arm and the north arm, and let the tree builder make a
tree on each regional tap, on each gated lane clock and on ``hclk``, ``clk_smp_a`` and
``clk_smp_b``. The three lane clock gates hung on the elbow tap like any other sink.

The tree builder builds each listed net on its own and does not balance them against each
other. The gated lane trees therefore started at the end of the elbow tree and came out about
2 ns later than the regional trees::

    clk_core_north      251 registers, arrival 2.32 to 2.35 ns
    clk_core_east       408 registers, arrival 2.35 to 2.40 ns
    clk_core_elbow      931 registers, arrival 2.65 to 2.68 ns
    clk_core_gated_2   1133 registers, arrival 4.47 to 4.50 ns
    clk_core_gated_0   1133 registers, arrival 4.82 to 4.85 ns

Repair then fought the skew. It found 359 setup and 3,182 hold endpoints that failed, put in
1,003 buffers for setup and 4,797 for hold, and still ended with setup failing by 0.819 ns on a
path from ``g_lane[0].u_lane.delay[1]`` to ``g_lane[0].u_lane.pending_phase[9]``, which would
have needed a period of 8.32 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement parasitics
     - After repair
   * - clk_core register arrival
     - 2.32 to 4.85 ns
   * - Setup WNS, TNS
     - -0.819 ns, -97.4 ns (130 endpoints)
   * - Hold WNS (fast)
     - 0.10 ns
   * - Hold buffers
     - 4,797

The fix is in the next record. The worst setup path is a lane-internal path between a register
on the elbow tap and one behind a lane gate, so it was the skew and not the RTL.
