Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slacks are at the slow corner unless marked, in ns. A dash is a
figure that the stage does not give yet. Cells are placed cells without fill.
For the 2.1 layout (final DEF
``76ae39a8...``) the ``clk_core`` column gives +0.688 ns, at the gate of
``u_xbar_b.g_word[1]``. Sign-off's ``setup_slack_ns`` of that layout,
+0.665 ns, lies at the output ``hresp`` on ``hclk``, and the row of
``6acefbb`` gives that figure (all clocks).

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
   * - ``2026-12-25-clock-trees-first``
     - ``0037294`` (frozen copy)
     - clock trees and repair
     - -0.819
     - -97.4
     - +0.10
     - -
     - -
     - -
     - -
   * - ``2026-12-25-clock-trees-balanced``
     - ``0037294`` (frozen copy)
     - clock trees and repair
     - +0.74
     - 0
     - +0.10
     - -
     - -
     - 0.717 mm2
     - 42,242
   * - ``2026-12-25-route-final-snapshot``
     - ``0037294`` (frozen copy)
     - GDS, sign-off
     - +0.977
     - 0
     - +0.055
     - 0 over real capacity
     - 0
     - 0.729 mm2
     - 43,693
   * - ``2026-12-25-signoff-first``
     - ``52f20ce``
     - GDS, whole sign-off
     - +0.986
     - 0
     - +0.029
     - 0 over real capacity
     - 0
     - 0.726 mm2
     - 43,152
   * - ``2026-12-25-layout-checks``
     - ``71e003a``
     - GDS, own layout checks
     - -
     - -
     - -
     - -
     - 0
     - 0.731 mm2
     - 43,616
   * - ``2026-12-25-signoff-pass``
     - ``71e003a``
     - GDS, whole sign-off: PASS
     - +0.937
     - 0
     - +0.049
     - 0 over real capacity
     - 0
     - 0.730 mm2
     - 43,381
   * - ``2026-12-25-clock-transition``
     - ``c4e7561``
     - GDS, own clock checks on spread wires
     - +0.97 (flow's report)
     - 0
     - +0.05 (flow's report)
     - -
     - 0
     - 0.729 mm2
     - 43,479
   * - ``2026-12-25-eco`` (forced margins, scratch)
     - ``71e003a`` layout
     - ECO stage, incremental route
     - +0.749 (spread wires)
     - 0
     - +0.104
     - -
     - 0
     - -
     - 571 cells changed
   * - ``2026-12-25-release``
     - ``42e323b``
     - GDS, whole sign-off and release: PASS
     - +0.916
     - 0
     - +0.039
     - 0 over real capacity
     - 0
     - 0.729 mm2
     - 43,479
   * - ``2026-12-25-views-shift``
     - ``407991c`` layout
     - hand-off views in shift mode, compared with flat timing
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-25-restart-plants-dump``
     - ``c2f1f2b``
     - restart simulation, 16 planted faults
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-25-reset-warnings``
     - ``7739313``
     - synthesis warnings, reset-net proof and unit bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-25-eco-bench``
     - ``d7dd770``
     - bench patch: 0 of 12 runs pass on 1.0, 12 of 12 on the patch
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-25-release-1-1`` (1.0 in the same build)
     - ``68c7d89``
     - GDS of both releases, both sign-offs; 1.1 open on ``record`` only
     - +0.936 (+0.861 output)
     - 0
     - +0.039
     - -
     - 0
     - 0.729 mm2
     - 43,488
   * - ``2026-12-25-power-breakdown`` (1.1 layout)
     - ``7c8b75c``
     - power by group, unit and bank on release 1.1; goal set
     - -
     - -
     - -
     - -
     - -
     - 0.729 mm2
     - 43,488
   * - ``2026-12-25-release-2-0``, run 1 (gated trees on 60 um clusters)
     - ``9cac905`` with trial scripts
     - GDS; clock check failed, skew 0.894 ns
     - +0.94 (flow)
     - 0
     - +0.09 (flow)
     - -
     - -
     - 0.712 mm2
     - 39,258
   * - ``2026-12-25-release-2-0``, run 3 (gated trees first, 200 um clusters)
     - ``89bb72e`` with feed buffers of drive 16
     - GDS; clocks pass, skew 0.504 ns; 50.25 mW
     - +0.89 (flow)
     - 0
     - +0.06 (flow)
     - -
     - -
     - 0.72 mm2
     - about 39,200
   * - ``2026-12-25-release-2-0``, run 4 (die from the netlist)
     - ``89bb72e``
     - whole sign-off, failed ``frozen``, ``mutants``, ``record``
     - +0.712
     - 0
     - +0.090
     - -
     - 0
     - 0.721 mm2
     - 39,550
   * - ``2026-12-25-release-2-0`` (release, 1.1's die)
     - ``9c47e04``
     - clean ``make signoff``, SIGNOFF PASS; ``--release`` fails ``mutants``
     - +0.767
     - 0
     - +0.027
     - -
     - 0
     - 0.720 mm2
     - 39,237
   * - ``2026-12-26-release-2-0-bench`` (mutant draws, top-level bench alone)
     - ``f680cc2``
     - mutants 26 of 30 and 15 of 20; ``--seed 2`` 21 of 30 and 18 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-26-release-2-0-bench`` (core reset with ``clk_core`` stopped)
     - ``d231ffc``
     - bench: ``core_reset`` fails on the RTL (row D7); coverage and mutants cannot run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-26-release-2-0-bench`` (clean ``make signoff`` and ``--release``)
     - ``df1afeb``
     - SIGNOFF OPEN (bench, gatesim, coverage, mutants on row D7); ``--release`` fails
     - +0.767
     - 0
     - +0.027
     - -
     - 0
     - 0.720 mm2
     - 39,237
   * - ``2026-12-26-release-2-1`` (first flow from the fixed RTL)
     - ``5a22b97``
     - final; own clock check fails, ``clk_core`` at 3.593 ns against 3.5
     - +0.28 (flow)
     - 0
     - -
     - -
     - 0
     - 0.715 mm2
     - 39,953
   * - ``2026-12-26-release-2-1`` (gate groups, before the last RTL fixes)
     - ``7f1cf14``
     - full sign-off; ``electrical`` fails, 307.9 fF against 300 fF
     - +0.165
     - 0
     - +0.047
     - -
     - 0
     - 0.711 mm2
     - 39,353
   * - ``2026-12-26-release-2-1`` (``--record`` run, before the capacitance ECO)
     - ``6acefbb``
     - full sign-off; ``electrical`` fails, 308.9 fF against 300 fF
     - +0.665 (all clocks)
     - 0
     - +0.044
     - -
     - 0
     - 0.716 mm2
     - 39,914
   * - ``2026-12-26-release-2-1`` (first ``--release`` run, clean ``make signoff`` cut)
     - ``497cfa0``
     - clean ``make signoff``: flow and own checks pass, its sign-off step cut; ``--release`` SIGNOFF PASS
     - +0.688
     - 0
     - +0.044
     - -
     - 0
     - 0.716 mm2
     - -
   * - ``2026-12-26-release-2-1`` (clean ``make signoff`` and ``--release`` on the split bench)
     - ``22c034d``
     - clean ``make signoff`` SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.688
     - 0
     - +0.044
     - -
     - 0
     - 0.716 mm2
     - 39,948
   * - ``2026-12-26-release-2-1`` (release, clean ``make signoff`` and ``--release``)
     - ``6978453``
     - clean ``make signoff`` SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.688
     - 0
     - +0.044
     - -
     - 0
     - 0.716 mm2
     - 39,948
   * - ``2026-12-26-grade-160-trial`` (the 2.1 RTL with ``clk_core`` at 6.25 ns)
     - ``e53bd1b``, classes ``f3b6298``
     - global route
     - -0.141
     - -0.56
     - +0.075
     - 380 cells over the adjusted capacity, all with free tracks
     - -
     - 0.733 mm2
     - 41,494
   * - ``2026-12-26-release-2-1`` (clean ``make signoff`` and ``--release`` with the bench for every period)
     - ``f3b6298``
     - clean ``make signoff`` SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.688
     - 0
     - +0.044
     - -
     - 0
     - 0.716 mm2
     - 39,948
   * - ``2026-12-26-grade-160-tree`` (the grade's tree changes, gates moved before the balance)
     - scripts before ``d2f8401``
     - clock trees, stopped: 1,468 pads in 24 rounds, arrivals to 5.98 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-26-grade-160-tree`` (gates moved after the balance, macros fed 0.45 ns ahead)
     - scripts before ``d2f8401``
     - global route
     - +0.42
     - 0
     - +0.10
     - 323 cells over the adjusted capacity
     - -
     - 0.718 mm2
     - 40,350
   * - ``2026-12-26-grade-160-tree`` (the same through the final database)
     - scripts before ``d2f8401``
     - final; sign-off 30 of 31 (``record``); own clock check failed, spread 0.819 ns
     - +0.346
     - 0
     - +0.036
     - -
     - 0
     - 0.718 mm2
     - 40,353
   * - ``2026-12-26-grade-160-tree`` (read registers delayed, lead 0.40 ns)
     - ``d2f8401``
     - final; spread 0.510 ns, every own check passed
     - +0.311
     - 0
     - +0.061
     - -
     - 0
     - 0.714 mm2
     - 39,958
   * - ``2026-12-26-release-3-0`` (release, clean ``make signoff`` and ``--release``)
     - ``f2892d2``
     - clean ``make signoff`` SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.311
     - 0
     - +0.061
     - -
     - 0
     - 0.714 mm2
     - 39,958
   * - ``2026-12-26-release-3-1`` (trial 1, two flops in every spare cluster)
     - scripts before ``d249bc3``
     - final; own clock corners failed, edges of 224 and 156 ps
     - +0.03
     - 0
     - +0.10
     - -
     - -
     - 0.746 mm2
     - 42,484
   * - ``2026-12-26-release-3-1`` (trial 2, flops only where a domain needs them)
     - ``d249bc3``
     - final; own clock corners failed, a ``clk_smp_b`` edge of 161 ps
     - +0.37
     - 0
     - +0.08
     - -
     - -
     - 0.730 mm2
     - 40,977
   * - ``2026-12-26-release-3-1`` (trial 3, leads trimmed, slow clock buffers sized up)
     - ``d0bc856``
     - final; every own check passed; sign-off with ``--record`` SIGNOFF PASS
     - +0.37
     - 0
     - +0.08
     - -
     - 0
     - 0.730 mm2
     - 40,983
   * - ``2026-12-26-release-3-1`` (trials 4 and 5, derated reach, AND2 and OR2, SRAM pins)
     - scratch scripts on ``d0bc856``
     - final; spare check failed (4), setup failed (5)
     - +0.07, -0.15
     - 0, -0.66
     - +0.10
     - -
     - -
     - 0.754, 0.771 mm2
     - 43,414, 44,998
   * - ``2026-12-26-release-3-1`` (trials 6 to 8, trial 3 with the larger mix)
     - scratch scripts on ``d0bc856``
     - final; spare check failed (6, 7), not kept (8)
     - +0.25, +0.03, +0.06
     - 0
     - +0.09 to +0.10
     - -
     - -
     - 0.745 to 0.755 mm2
     - 42,333 to 43,529
   * - ``2026-12-26-release-3-1`` (release, clean ``make signoff`` and ``--release``)
     - ``990fdd0``
     - clean ``make signoff`` SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - +0.340 (sign-off)
     - 0
     - +0.053
     - -
     - 0
     - 0.730 mm2
     - 40,983
   * - ``2026-12-27-release-3-2`` (trial 1, spares by cluster from one centre)
     - working tree before ``abccd35``
     - metal-only change routed; sign-off ``electrical`` failed (fanout 10 on a reset buffer)
     - +0.198 (sign-off)
     - 0
     - +0.053
     - -
     - 0
     - 0.730 mm2
     - 40,983
   * - ``2026-12-27-release-3-2`` (trial 2, development build, ``--record``)
     - ``88fc373``
     - metal-only change routed; SIGNOFF PASS
     - +0.198 (sign-off)
     - 0
     - +0.053
     - -
     - 0
     - 0.730 mm2
     - 40,983
   * - ``2026-12-27-release-3-2`` (first clean ``make signoff``)
     - ``4ec979d``
     - 3.1 SIGNOFF PASS; 3.2 SIGNOFF FAIL, ``rtl`` reader killed for memory; stopped before the extra DRC rules ended
     - +0.198 (sign-off)
     - 0
     - +0.053
     - -
     - 0
     - 0.730 mm2
     - 40,983
   * - ``2026-12-27-release-3-2`` (release, clean ``make signoff`` and ``--release``)
     - ``60ed00a``
     - clean ``make signoff``: 3.1 and 3.2 SIGNOFF PASS; ``--release`` of 3.2 SIGNOFF PASS
     - +0.198 (sign-off)
     - 0
     - +0.053
     - -
     - 0
     - 0.730 mm2
     - 40,983
   * - ``2026-12-27-views-signoff-parasitics``
     - ``cee910b`` layout
     - hand-off views on each corner's signed-off parasitics, compared with flat timing on them
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``2026-12-27-release-3-3`` (first layout, moves in the tick's cycle)
     - working tree before ``e64c51e``
     - final; flow missed by 0.49 ns at the tick and start gates
     - -0.49 (flow)
     - -2.42 (flow)
     - +0.10 (flow)
     - -
     - -
     - 0.779 mm2
     - 46,061
   * - ``2026-12-27-release-3-3`` (trees at 150 um)
     - ``df011bf``
     - sign-off FAIL ``goals`` (61.0 mW); own clock check FAIL (``hclk`` 2.746 ns)
     - +0.027 (sign-off)
     - 0
     - +0.059
     - -
     - -
     - 0.780 mm2
     - 45,872
   * - ``2026-12-27-release-3-3`` (trees at 300 um, spares at release 3.1's margins)
     - ``09842d3f`` DEF, working tree
     - own spare check FAIL (reach 212.8 um)
     - +0.227 (flow, corners)
     - 0
     - +0.055 (flow)
     - -
     - -
     - 0.731 mm2
     - 41,544
   * - ``2026-12-27-release-3-3`` (development build, ``--record``)
     - ``1d9466d``
     - 29 checks passed; ``mutants`` FAIL (25 of 30); every own check passed
     - +0.221 (sign-off)
     - 0
     - +0.072
     - -
     - 0
     - 0.744 mm2
     - 42,653
   * - ``2026-12-27-release-3-3`` (development build, final DEF ``49f84d8c``, ``--record``)
     - ``78fc358``
     - 29 checks passed; ``mutants`` FAIL (25 of 30) with the bench before case E; every own check passed
     - +0.268 (sign-off)
     - 0
     - +0.037
     - -
     - 0
     - 0.744 mm2
     - 42,441
   * - ``2026-12-27-release-3-3`` (release, clean ``make signoff`` and ``--release``)
     - ``24e02dc``
     - clean ``make signoff`` SIGNOFF PASS; ``--release`` SIGNOFF PASS (31 checks)
     - +0.268 (sign-off)
     - 0
     - +0.037
     - -
     - 0
     - 0.744 mm2
     - 42,441
   * - ``2026-12-28-release-3-4`` (development build, final DEF ``5e22cbce``, ``--record``)
     - ``82025ee``
     - SIGNOFF PASS (30 checks); every own check passed after the spare counts of 3.4
     - +0.276 (sign-off)
     - 0
     - +0.076
     - -
     - 0
     - 0.742 mm2
     - 42,376
   * - ``2026-12-28-release-3-4`` (release, clean ``make signoff`` and ``--release``)
     - ``82025ee``
     - clean ``make signoff`` SIGNOFF PASS (31 checks); ``--release`` SIGNOFF PASS (31 checks)
     - +0.276 (sign-off)
     - 0
     - +0.076
     - -
     - 0
     - 0.742 mm2
     - 42,376
