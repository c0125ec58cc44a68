Release 3.1: the 160 MHz grade with spare cells
===============================================

Release 3.1 is release 3.0 with 68 clusters of spare cells, laid out afresh
with the RTL, pins, pin order, outline and clocks of 3.0 and held to 2.1's
ports, pins, pin order and outline by the ``[frozen]`` check, as 3.0 was. The
plan, section *Spare cells*, gives the spare plan, and
``doc/design_review.rst``, rows P1 to P9, its review.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Called for by
   * - Placement
     - ``flow/spares.tcl`` creates the spares after global placement,
       after the scan stitch, with every input tied and every output open.
     - The spare plan
   * - Clock tree
     - Each ring macro's lead is measured with its feed in place and trimmed
       by the feed's drive. A moved gate keeps its net only with every edge
       on it within 110 ps, and clock buffers with a slower edge are sized
       up.
     - The first layouts with spares (trials below)
   * - Own checks
     - The spare check and its five planted faults in ``make signoff``. The
       scan check and the scan simulation's chain trace count the spare flops
       apart.
     - The spare plan
   * - Unit benches
     - The arbiter, lane, sample path and infrastructure benches run
       ``clk_core`` at 6.25 ns by default (``+period_ns``). The infrastructure
       bench bounds the loss flag by 24 periods. The lane bench checks that an
       antenna never raises a request while its last one waits for a grant,
       which catches mutant 17 of 3.0's second draw (``tests/lane/plant.sh``,
       in CI).
     - Bench items left from 3.0
   * - Releases
     - ``make release-3.0`` rebuilds 3.0 from ``f2892d2`` and checks its
       final DEF.
     - Earlier releases stay buildable
   * - RTL, constraints, sign-off limits
     - None
     - 

Trials with spares
------------------

Every trial ran the flow from global placement to the final database at 8
threads, and ``make backend-checks``, ``make clock-corners`` and the spare
check on the result. Setup and hold are the flow's final report at the slow
and fast corners, after the post-route ECO.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares
     - Setup, hold
     - ``clk_core`` at slow
     - Outcome
   * - 1
     - 68 clusters, two flops of the domain with the most registers in
       every cluster (178 flops)
     - +0.03, +0.10
     - 2.787 to 3.368 ns, spread 0.582; 224 ps at a moved gate
     - Failed: edges of 224 ps (``clk_core``) and 156 ps (``clk_smp_a``)
       over 150 ps. The gates moved onto one far net, and flops far from
       their domain's registers stretched the trees.
   * - 2
     - Flops only where a domain needs them (128 flops)
     - +0.37, +0.08
     - 2.201 to 2.800 ns, spread 0.599; leads 0.421 to 0.491
     - Failed: a ``clk_smp_b`` branch of drive 2 over 290 um had a 161 ps
       edge. Two leads above 0.45 ns, no pad small enough.
   * - 3 (``d0bc856``)
     - As trial 2, with the feed trimmed by drive, edges checked on moved
       gates and slow clock buffers sized up
     - +0.37, +0.08
     - 2.200 to 2.763 ns, spread 0.563; leads 0.402 to 0.459; 119 ps
     - Every own check passed. Built as release 3.1.
   * - 4
     - Reach 185 um with the derate, sites at 155 um, AND2, OR2 and a second
       mux in every cluster, cover by wire distance (81 clusters)
     - +0.07, +0.10
     - read registers at 3.31 ns
     - Failed the spare check: tie cells and hold buffers at the east ends of
       the A channels, added after global placement, lay out of reach.
   * - 5
     - As 4, with the SRAM pins counted as logic and flops among their
       registers (89 clusters)
     - -0.15, +0.10
     - latest register 3.38 ns
     - Failed setup: the tree came out 0.68 ns later than trial 3.
   * - 6, 7
     - Trial 3's reach with the mix of trial 4 and the cover by wire
       distance, without and with the SRAM pins (65 and 67 clusters)
     - +0.25 and +0.03
     - latest register 3.10 and 3.23 ns
     - Failed the spare check: the legalizer moved the channel clusters
       100 to 230 um west, out of the full channels.
   * - 8
     - Trial 3 with AND2, OR2 and a second mux in every cluster
     - +0.06, +0.10
     - latest register 3.15 ns
     - Not kept: 0.31 ns less setup than trial 3, from a tree 0.45 ns later.

The tree builder gives a different tree for every change of the placement,
and the latest ``clk_core`` register moved between 2.70 and 3.38 ns over
these trials. Trial 3 is the one whose tree met every own check, so it is
release 3.1, and the review's AND2 and OR2 (row P1) were not added.

Timing
------

Worst slack in ns of each check in each mode and corner, with its end. The
3.0 figures are from its sign-off run on the clean build of ``f2892d2``, the
3.1 figures from the sign-off run of the clean ``make signoff`` on
``990fdd0`` (below). Register names drop the synthesis suffix.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Release 3.0
     - Release 3.1
   * - func, slow
     - Setup
     - +0.218 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D`` (the
       1.0 ns bound); +0.311 at ``g_lane[0].u_lane.g_pending_gate[2]`` among
       the clocked paths
     - +0.198 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``;
       +0.340 at ``g_lane[0].u_lane.g_pending_gate[0]`` among the clocked
       paths
   * - func, slow
     - Output setup
     - +0.456 at ``hreadyout``
     - +0.786 at ``hresp``
   * - func, slow
     - Hold
     - +0.212 at ``g_ring[0].u_bank_b.u_macro/A_DIN[30]``
     - +0.233 at ``g_ring[3].u_bank_a.u_macro/A_DIN[2]``
   * - func, slow
     - Recovery
     - +1.059 at ``g_lane[1].u_lane.step_count[12]/RESET_B``
     - +0.857 at ``g_lane[1].u_lane.step_count[3]/RESET_B``
   * - func, slow
     - Removal
     - +0.850 at ``u_ahb.model[12]/RESET_B``
     - +0.771 at ``u_timebase.words_a[9]/RESET_B``
   * - func, typical
     - Setup, hold
     - +0.514, +0.158
     - +0.504, +0.138 (at ``g_dump[0].u_buffer.u_macro/A_ADDR[0]``)
   * - func, typical
     - Recovery, removal
     - +2.967, +0.478
     - +2.826, +0.439
   * - func, fast
     - Setup
     - +0.691 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``
     - +0.685 at the same end
   * - func, fast
     - Hold
     - +0.061 at ``g_ring[2].u_bank_b.u_macro/A_DIN[29]``
     - +0.053 at ``g_dump[1].u_buffer.u_macro/A_ADDR[0]``
   * - func, fast
     - Output hold
     - +0.219 at ``hresp``
     - +0.176 at ``hresp``
   * - func, fast
     - Recovery
     - +4.058 at ``g_lane[1].u_lane.u_fetch_b.req_word[8]/RESET_B``
     - +3.968 at ``g_lane[1].u_lane.u_fetch_b.next_word[1]/RESET_B``
   * - func, fast
     - Removal
     - +0.272 at ``u_ahb.model[12]/RESET_B``
     - +0.258 at ``u_timebase.words_a[9]/RESET_B``
   * - shift, slow
     - Setup, hold
     - +0.218, +0.311
     - +0.198, +0.308 (at ``g_lane[1].u_lane.u_correlator.sample_b_1[7]/SCD``)
   * - shift, typical
     - Setup, hold
     - +0.514, +0.180
     - +0.504, +0.183
   * - shift, fast
     - Setup
     - +0.691
     - +0.685
   * - shift, fast
     - Hold
     - +0.096 at ``u_ahb.model[309]/D``, from ``hwdata[21]``
     - +0.085 at ``u_clock_reset.core_stop/D``

The clocked paths of 3.1 at the slow corner: clock gate enable +0.340 (lane
0's pending gate 0, in its group), SRAM read data +0.500. Gating hold at the
fast corner keeps +0.581. Recovery keeps more than 0.85 ns at the slow
corner, which covers a spare flop's reset wire (plan, section *Spare cells*).

Power
-----

Sign-off's power on the workload at the typical corner, by the plan's groups
(``python3 flow/power_breakdown.py build/signoff/full/power``):

.. list-table::
   :header-rows: 1

   * - Group
     - 3.0 (mW)
     - 3.1 (mW)
   * - ``clk_core`` trees, ungated and gated, and the clock gates
     - 15.686
     - 15.333
   * - ``clk_core`` registers, ungated and gated, spare flops included
     - 22.169
     - 22.795
   * - Logic, buffers and inverters
     - 7.750
     - 7.839
   * - SRAMs
     - 8.319
     - 8.319
   * - ``hclk`` and sample-clock trees and registers
     - 2.893
     - 2.837
   * - Total
     - 56.817
     - 57.122

The spare cells draw 0.707 mW, all but 0.1 uW in the 128 flops (0.609 mW in
the 88 on ``clk_core``, 6.9 uW each), and leak 0.2 uW. The plan estimated
about 0.6 mW. The total is 0.31 mW above 3.0's and 1.78 mW under the goal.

Clock trees
-----------

Late arrivals in ns from ``make clock-corners`` (func mode; shift mode gives
the same), with the spread of the macros and registers of each clock:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Limit
     - 3.0
     - 3.1
   * - ``clk_core``, slow
     - 3.5, spread 0.6
     - 2.436 to 2.946, 0.510
     - 2.200 to 2.763, 0.563
   * - ``hclk``, slow
     - 2.7, spread 0.6
     - 1.899 to 2.227, 0.327
     - 1.004 to 1.405, 0.401
   * - ``clk_smp_a``, slow
     - 3.5, spread 0.5
     - 1.527 to 1.884, 0.358
     - 0.971 to 1.305, 0.334
   * - ``clk_smp_b``, slow
     - 3.5, spread 0.5
     - 2.167 to 2.533, 0.366
     - 1.231 to 1.610, 0.379
   * - ``clk_core``, typical and fast
     - 
     - 1.533 to 1.825, 1.035 to 1.222
     - 1.378 to 1.715, 0.923 to 1.147
   * - Clock-pin transition, worst pin
     - 150 ps
     - 144 ps at slow, at ``g_lane[1].u_lane.g_pending_gate[2]``; 97 ps at
       typical
     - 119 ps at slow, at ``clk_core_north_gate_feed_buffer``; 83 ps at
       typical, 59 ps at fast
   * - Ring macro leads, slow
     - plan 0.40 ns
     - 0.320 to 0.445 ns
     - 0.402 to 0.459 ns

Each tree now carries its spare flops: ``clk_core`` 5,120 sinks against
5,032, ``hclk`` 574 against 554 and each sample clock 178 against 168. The
plan's ``clk_core`` spread of 0.47 ns is missed, at 0.563 ns, for the reason
that the plan gives (section *Spare cells*, *Clock trees with the spares*).
Six clock buffers were sized up for their edges, and seven of the 15
pending-model and tick gates moved.

IR drop, cells and utilization
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - Static IR drop, VDD and VSS
     - 0.11% (1.29 mV), 0.10%
     - 0.14% (1.72 mV), 0.10% (1.18 mV)
   * - Cells at synthesis
     - 30,002
     - 30,002
   * - Cells of the final layout, fill and taps left out
     - 39,958
     - 40,983
   * - Cell area
     - 714,333 um2
     - 730,292 um2
   * - Utilization on the L (``make gds-check``)
     - 54.2%
     - 54.7%
   * - Placed utilization on the L (``make floorplan-check``)
     - 52.5%
     - 53.1%

The IR figures assume ideal supplies at the block's TopMetal1 pins.

Spares
------

From the spare check on the final layout (``make spare-check``):

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Count
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 136 each
   * - ``aoi21``, ``oai21``, ``xor2``, ``mux2``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``
     - 68 each
   * - ``inv``
     - ``sg13g2_inv_1``
     - 136
   * - ``buf2``, ``buf8``
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 68 each
   * - ``tiehi``, ``tielo`` (open)
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 68 each
   * - ``tieoff_lo``, ``tieoff_hi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 318 in all
   * - ``flop_core``, ``flop_hclk``, ``flop_smp_a``, ``flop_smp_b``
     - ``sg13g2_sdfrbpq_1``
     - 88, 20, 10, 10

.. code-block:: text

   spare check: 1398 spare cells in 68 clusters
   spare check: 68 complete clusters, the plan gives 68
   spare check: 37261 logic cells, the farthest 186.4 um of wire from a complete cluster (rebuffer10388), limit 200 um
   spare check: the farthest register 191.0 um of wire from a spare flop of its clock (g_lane\[1\].u_lane.u_correlator.half_re\[1\]\[7\]$_DFFE_PP0P_)
   spare check: 1 to 2.3 complete clusters (fewest to mean) within 200 um of a logic cell
   spare check: 95.0% of the logic cells within 157 um of a complete cluster (two stages)
   spare check: 36.3% of the registers within 80 um of a complete cluster (a reset value in a loop)
   spare check: passed

``make spare-plants`` runs the check on five planted faults, and each fails
it with its own finding:

.. code-block:: text

   spare plants: 'float' caught, spare_c000_nand2_0/A floats
   spare plants: 'output' caught, spare_c000_inv_0/Y drives spare_plant_net
   spare plants: 'chain' caught, spare_c000_flop_core_0/SCD is on g_lane\[0\].u_lane.activating, not on a tie cell of c000
   spare plants: 'domain' caught, spare_c000_flop_core_0/CLK is clocked from 'hclk', not clk_core
   spare plants: 'missing' caught, 67 clusters, the plan gives 68

Only 36% of the registers lie within the 80 um that a reset-value change in
a held register's loop can afford, so that fix is not promised everywhere.

Unit benches at 6.25 ns
-----------------------

The four unit benches now take ``+period_ns`` (6.25 by default) and were run
at 6.25 and at 7.5 ns, each through its ``run.sh`` with 4 threads:

.. list-table::
   :header-rows: 1

   * - Bench
     - 6.25 ns
     - 7.5 ns
   * - Arbiter (``tests/arbiter/run.sh``), and its five mutants
     - pass, 8 s; 5 of 5 caught
     - pass, 8 s; 5 of 5 caught
   * - Lane (``tests/lane/run.sh``)
     - pass, 5 to 7 s; 5,637 requests on A and 5,649 on B checked against
       their grants
     - pass, 6 s
   * - Sample path (``tests/path/run.sh``)
     - pass, 10 s, 320,927 checks
     - pass, 10 s, 343,009 checks
   * - Clock infrastructure (``tests/infra/run.sh``, 4 and 5 lanes)
     - pass, 36 s; worst loss flag 139.8 ns, 22.37 cycles (limit 150 ns)
     - pass, 36 s; 139.9 ns, 18.65 cycles (limit 180 ns)

At ``+period_ns=5.5`` the infrastructure bench failed its 132 ns bound, as it
should (a flag at 139.2 ns, 25.3 cycles). The lane's writer now stores one
word every 31.25 ns at any period, and its records at 7.5 ns equal the old
bench's.

Mutant 17 of 3.0's second draw (the fetch's ``wanted`` with
``!waiting || grant`` stuck at 1) fails the lane bench at 6.25 ns, but only
through the RTL's own request assertion in ``cor_lane_fetch.sv``. With the
RTL's assertions taken out of a scratch copy, no check of the bench saw it,
and the run ended at the 2 ms watchdog. The bench now counts each antenna's
requests that wait for a grant and fails a request made while another one
waits, up to and including the grant's cycle. On the mutant it fails at
166 ns (``A requested word 2504 while its last request waits for a grant``),
and it passes on the RTL. ``tests/lane/plant.sh`` plants the mutant in a copy
and passes only if the bench fails on it with that message and passes on the
RTL (11 to 15 s, in CI). The sign-off command's draws run the top-level
bench alone, so mutant 17 still survives them.

Sign-off runs
-------------

All runs below used 8 threads for the flow. Before the clean run, the
sign-off command ran once with ``--record`` on the development build of the
same layout and gave SIGNOFF PASS (30 checks, 16 minutes), which wrote
3.1's figures into ``runs/signoff.csv``, because the spares move the cell
area by 2.2%, beyond ``record``'s 2%.

``make signoff NUM_CORES=8`` on a clean clone of ``990fdd0``, with ``build``
linked to an empty folder:

.. code-block:: text

   release-1.1: 1.0 eef98b7f74727cdbff41a7e0b4726b7f, 1.1 189f4ee80074d3b7815ccaeb9d832c0e
   release-2.1: 76ae39a84de4fac39bcb51f9f51b9334  base/6_final.def
   scan check: passed            clock check: passed            gds check: passed
   clock corners: passed in func and shift mode at the slow, typ and fast corners
   loss chain: antenna b: 143.941 ns, 23.03 core cycles of 6.250 ns, limit 24 cycles (150.000 ns)
   spare check: passed           spare plants: every plant caught
   SCAN PASS   XPROP PASS   RESTART PASS   views check: passed (six)
   equivalence: 3365 of 3365 compare points proved, 0 undecided, 0 differences
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 6603 s        (traunsee_cor_drc, extra rules on)
   signoff: checks exit 0, extra DRC rules exit 0
   make signoff exit 0 in 7017 s

The final DEF came out as ``ae07f2906c04b00cdd3d867efcab36eb``, the DEF of
the development run. The sign-off command's run ended 23 minutes after the
start, with ``record`` within its 2% of ``runs/signoff.csv``.The extra DRC rules ran
beside the other checks and found no marker in any of their six parts
(extra0 to extra5), in 110 minutes. Density was not checked, because the
layout has fill cells but no metal fill.

``signoff run signoff/traunsee_cor.toml --release`` on that build gave
SIGNOFF PASS with 31 checks in 16 minutes, and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - Release (``--release``)
     - 27 of 30, 90%
     - 15 of 20, 75%
     - 11, 13, 18; 92, 93, 96, 97, 110, as on 3.0
   * - Sign-off run, the lockstep against 2.1 counted too
     - 27 of 30, 90%
     - 16 of 20, 80%
     - 11, 13, 18; 92, 96, 97, 110
   * - Second draw (``--seed 2``, top-level bench alone, on the development
       build)
     - 24 of 30, 80%
     - 19 of 20, 95%
     - 1, 3, 11, 12, 17, 28; 100, as on 3.0

The RTL and the top-level bench are those of 3.0, so the draws give 3.0's
verdicts, and the survivors were read and not tuned on. Mutant 17 of the
second draw is now caught by the lane's unit bench (section *Unit benches at
6.25 ns*), which the draws do not run.

The release targets ran once each, one after another, from a clean clone of
``a2ce9bb`` with ``build`` linked to an empty folder, and rebuilt their final
DEFs unchanged: ``make release-3.0`` in 134 s (``a06044ff...``),
``make release-2.1`` in 172 s (``76ae39a8...``) and ``make release-1.1`` in
141 s (1.0 ``eef98b7f...``, 1.1 ``189f4ee8...``).

CI ran in full from a clean clone of ``990fdd0`` with an empty ``HOME``: 19
steps passed in 18 minutes 47 seconds, with the clean ``make signoff``
running on the same machine. Its sign-off step (lock, design, bench at
6.25 ns, coverage and mutants) took 6 minutes, and the new step
``lane-plants`` 12 seconds.

Not checked, or checked only in part
------------------------------------

* The second mutant draw is under the release bar of 85% (80%).
* The plan's ``clk_core`` spread of 0.47 ns is missed (0.563 ns, limit
  0.6 ns).
* Eight of the 15 pending-model and tick gates stay in their group.
* A fix of two gates reaches 95% of the logic cells and a reset-value change
  in a held register's loop 36% of the registers. No metal-only fix is
  promised on a path under 0.37 ns of slack. No fix was tried on the
  database: the first metal-only change is a release of its own.
* The spare check measures wire distance north to south round the SRAMs, not
  a routed path.
* Density, the SRAMs' insides and the chip's feed points stay unchecked, as
  in 3.0.
