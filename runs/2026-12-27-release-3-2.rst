Release 3.2: the SHORT interrupt by metal change
================================================

Release 3.2 adds ``IRQ_STATUS.SHORT`` and its enable to release 3.1 in the
metal and via layers alone, with 3.1's spare cells, on 3.1's routed
database. The plan, section *Release 3.2: the SHORT interrupt*, gives the
change, and ``doc/design_review.rst``, rows S1 to S4, its review. 3.1's
``rtl/``, ``tb/`` and ``model/`` are unchanged. The RTL, bench and lockstep
changes stand in ``eco/`` and are applied to a copy in
``build/eco_3_2/source``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - RTL (``eco/rtl.patch``)
     - ``irq_status`` and ``irq_enable`` of ``cor_ahb_slave`` widened to 6
       bits, ``short_event`` as bit 5
   * - Bench (``eco/tb.patch``)
     - Checks of the SHORT bit in the ``ticks`` and ``registers`` runs (below)
   * - Lockstep (``eco/lockstep.patch``)
     - ``hrdata[5]`` of an ``IRQ_STATUS`` or ``IRQ_ENABLE`` read may read 1
       against release 2.1's 0, counted as masked. ``irq`` is compared exactly.
   * - Layout (``flow/eco_short_irq.tcl``, flow variant ``eco_3_2``)
     - Eleven spares joined by new wires, 29 nets routed again, no cell
       added, removed, moved or resized
   * - Sign-off (``signoff/traunsee_cor_3_2.toml``)
     - The locked limits, the patched copy at 6.25 ns, the goals of 3.1, and
       ``[frozen]`` against 3.1's final DEF with ``base_layers``, ``ports``,
       ``pins``, ``pin_order`` and ``outline``. No ``except`` was needed.
   * - Own checks
     - ``make eco-checks`` runs 3.1's own checks on 3.2, the spare check with
       the used spares named apart, and ``make eco-paths``.
   * - Power breakdown
     - Spare cells have a group and unit of their own, in use or unused, with
       their share of the clock trees. Top-level glue falls from 1.598 to
       0.007 mW on 3.1.
   * - ``make signoff``
     - Release 1.1 is no longer rebuilt. Release 3.1's DEF is held to the
       released one (``make final-check``), and ``make release-3.1`` rebuilds
       it from ``990fdd0``.

Layout trials
-------------

Each trial ran ``make eco-layout`` on 3.1's final database (20 s at 8
threads) and the sign-off command's layout and timing groups on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares, reset
     - Outcome
   * - 1
     - Whole clusters ranked from the centre of the joined cells: ``c021``,
       ``c053`` and a NAND2 of ``c048`` 212 um away. Both flops on the reset
       net of ``irq_status[4]``.
     - Failed ``electrical``: ``rebuffer7304/X`` drove 10 pins against the
       fanout limit of 8, at every corner. Every other group passed.
   * - 2
     - Each cell taken where its wire to the points that it joins is
       shortest, with an O21AI as a NAND2 where a cluster has no NAND2 left.
       Reset from a leaf of the reset tree with 6 loads or fewer (``net7339``,
       3 loads).
     - Passed every group. Kept.

The review found trial 1's fanout (row S1) from the sign-off report, and the
far NAND2 and the long ``irq`` wire (row S3) from the layout. Trial 2 takes
all eleven cells from two clusters.

.. code-block:: text

   eco: spares: spare_c021_flop_hclk_1       sg13g2_sdfrbpq_1   116.9 um of wire to 1 points
   eco: spares: spare_c021_flop_hclk_0       sg13g2_sdfrbpq_1   120.2 um of wire to 1 points
   eco: spares: spare_c053_nand2_1           sg13g2_nand2_1     326.0 um of wire to 2 points
   eco: spares: spare_c053_nand2_0           sg13g2_nand2_1     149.0 um of wire to 2 points
   eco: spares: spare_c053_oai21_0           sg13g2_o21ai_1     314.8 um of wire to 3 points
   eco: spares: spare_c021_mux2_0            sg13g2_mux2_1      406.2 um of wire to 3 points
   eco: spares: spare_c021_aoi21_0           sg13g2_a21oi_1     267.1 um of wire to 3 points
   eco: spares: spare_c021_nand2_0           sg13g2_nand2_1     276.0 um of wire to 2 points
   eco: spares: spare_c021_nand2_1           sg13g2_nand2_1     128.8 um of wire to 3 points
   eco: spares: spare_c053_aoi21_0           sg13g2_a21oi_1     457.5 um of wire to 3 points
   eco: spares: spare_c053_inv_1             sg13g2_inv_1       113.9 um of wire to 2 points
   eco: cut: register_reset  net7339, 3 loads, 465.8 um of wire from its driver to both flops, in a tree of 7 nets from net3080
   eco: nets to route again: 28
   eco: antenna violations after routing: 0
   eco: cells added, removed, moved or resized: 0

Spares used and left
--------------------

.. list-table::
   :header-rows: 1

   * - Spare
     - Type
     - Function
   * - ``spare_c021_flop_hclk_1``, ``spare_c021_flop_hclk_0``
     - ``flop_hclk``
     - ``IRQ_STATUS[5]``, ``IRQ_ENABLE[5]``
   * - ``spare_c053_nand2_1``, ``spare_c053_nand2_0``
     - ``nand2``
     - status clear, status hold
   * - ``spare_c053_oai21_0`` (``A2`` tied low)
     - ``oai21``
     - status next
   * - ``spare_c021_mux2_0``
     - ``mux2``
     - enable next
   * - ``spare_c021_aoi21_0``, ``spare_c021_nand2_0``,
       ``spare_c021_nand2_1``
     - ``aoi21``, ``nand2``
     - read data bit 5
   * - ``spare_c053_aoi21_0``, ``spare_c053_inv_1``
     - ``aoi21``, ``inv``
     - ``irq``

.. list-table::
   :header-rows: 1

   * - Type
     - 3.1, unused
     - 3.2, unused
   * - ``nand2``
     - 136
     - 132
   * - ``aoi21``
     - 68
     - 66
   * - ``oai21``, ``mux2``
     - 68 each
     - 67 each
   * - ``inv``
     - 136
     - 135
   * - ``nor2``, ``xor2``, ``buf2``, ``buf8``
     - 136, 68, 68, 68
     - the same
   * - ``flop_hclk``
     - 20
     - 18
   * - ``flop_core``, ``flop_smp_a``, ``flop_smp_b``
     - 88, 10, 10
     - the same
   * - Complete clusters
     - 68
     - 66

The spare check of 3.2 (``make spare-check SPARE_USED=1``) names the eleven
used spares apart and passes every other one. With ``c021`` and ``c053``
taken, 94.5% of the logic cells lie within 157 um of a complete cluster
(95.0% on 3.1). 42 logic cells and 13 registers, which had only ``c021``
or ``c053`` within reach, now lie beyond 200 um (the farthest
``u_ahb.read_data[30]``, 241.2 um).
The same check without ``SPARE_USED`` fails on 3.2's layout, as it must.

Nets touched and routed again
-----------------------------

The change joined or opened 28 nets: the 11 new ``eco_short_*`` nets, the 9
design nets that the new logic joins (``_04010_``, ``_04012_``, ``_04014_``,
``_04023_``, ``_04027_``, ``_04208_``, ``net3311``, ``net3387``,
``net7339``) and the 8 tie-off nets that lost pins. The router also moved
one more net that it passed, ``spare_c053_tieoff_lo_3_net``, so 29 nets differ
from 3.1's DEF. Every other net's wiring is 3.1's. The longest new wires:

.. code-block:: text

   eco: routed: eco_short_status                 150.3 um
   eco: routed: eco_short_enable                 144.5 um
   eco: routed: eco_short_status_next            172.2 um
   eco: routed: eco_short_read_terms             117.8 um
   eco: routed: eco_short_irq                     98.0 um
   eco: routed: net3311                          317.0 um   (hwdata[5], now with two more pins)
   eco: routed: net7339                          284.9 um   (reset leaf, now with two more pins)

``[frozen]`` of the sign-off run of 3.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 against 3.1
   * - ``cells_added``, ``cells_removed``
     - 0, 0
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 29
   * - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
     - kept

Timing
------

Worst slack in ns of each check in each mode and corner, with its end, from
the sign-off runs of 3.1 (clean ``make signoff`` of ``990fdd0``) and 3.2
(clean ``make signoff``, below). Every worst end is the same in both, so the
change reaches none of them.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Release 3.1
     - Release 3.2
   * - func, slow
     - Setup
     - +0.198 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``
     - +0.198 at the same end
   * - func, slow
     - Output setup
     - +0.786 at ``hresp``
     - +0.785 at ``hresp``
   * - func, slow
     - Hold, recovery, removal
     - +0.233 at ``g_ring[3].u_bank_a.u_macro/A_DIN[2]``, +0.857 at
       ``g_lane[1].u_lane.step_count[3]/RESET_B``, +0.771 at
       ``u_timebase.words_a[9]/RESET_B``
     - the same at the same ends
   * - func, typical
     - Setup, hold, recovery, removal
     - +0.504, +0.138, +2.826, +0.439
     - the same
   * - func, fast
     - Setup, output setup
     - +0.685 at the alive synchronizer, +1.751 at ``hreadyout``
     - +0.685, +1.750
   * - func, fast
     - Hold
     - +0.053 at ``g_dump[1].u_buffer.u_macro/A_ADDR[0]``
     - +0.053 at the same end
   * - func, fast
     - Output hold, recovery, removal
     - +0.176 at ``hresp``, +3.968, +0.258 at ``u_timebase.words_a[9]``
     - the same
   * - shift, slow
     - Setup, hold
     - +0.198, +0.308 at ``g_lane[1].u_lane.u_correlator.sample_b_1[7]/SCD``
     - the same
   * - shift, typical
     - Setup, hold
     - +0.504, +0.183
     - the same
   * - shift, fast
     - Setup, hold
     - +0.685, +0.085 at ``u_clock_reset.core_stop/D``
     - +0.685, +0.085

The new paths, from ``make eco-paths`` (func mode, the kit's nominal
extraction spread to each corner):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow, 3.1 / 3.2
     - Hold, fast, 3.1 / 3.2
   * - into ``read_data[5]``
     - 5.330 from ``hwdata[0]`` / 5.243 from ``hwdata[6]``
     - 0.260 / 0.259, from ``hready``
   * - ``irq`` output (8.0 ns budget)
     - 9.657 / 9.522
     - 0.304 / 0.268, from ``spare_c021_flop_hclk_0``
   * - ``hrdata`` outputs (8.0 ns budget)
     - 3.885 / 3.882, from the dump buffer's ``B_DOUT[3]``
     - 0.240 / 0.241
   * - through the status logic
     - 8.263, ``hwdata[5]`` to ``read_data[5]``
     - 0.249, ``hwdata[5]`` to ``IRQ_STATUS[5]``
   * - through the enable logic
     - 8.495, ``hwdata[5]`` to ``read_data[5]``
     - 0.164, ``hwdata[5]`` to ``IRQ_ENABLE[5]``

The loss flag's chain (``make loss-chain``) ends at ``irq``, which gains the
A21OI and the inverter: 144.080 ns on 3.2 against 143.941 ns on 3.1, of
150 ns. The clock trees are 3.1's: every figure of ``make clock-corners`` in
func mode is unchanged but ``hclk``'s earliest sink, 1.007 ns against
1.004 ns at the slow corner (2 to 3 ps at the others), because the router
moved a leaf wire beside the new ones.

Power and IR drop
-----------------

Sign-off's power on the workload at the typical corner
(``python3 flow/power_breakdown.py build/signoff/full/power`` and
``build/signoff/eco_3_2/power``):

.. list-table::
   :header-rows: 1

   * - Group
     - 3.1 (mW)
     - 3.2 (mW)
   * - ``clk_core`` trees and clock gates
     - 15.333
     - 15.333
   * - ``clk_core`` registers
     - 22.186
     - 22.186
   * - Logic, buffers, inverters and tie cells
     - 7.839
     - 7.839
   * - Spare cells, unused
     - 0.707
     - 0.703
   * - Spare cells, in use
     - 
     - 0.004
   * - SRAMs
     - 8.319
     - 8.319
   * - ``hclk`` and sample-clock trees and registers
     - 2.738
     - 2.738
   * - Total
     - 57.122
     - 57.122

The workload raises no short integration, so the new logic hardly toggles.
Static IR drop is 0.143% (1.716 mV) on VDD in both, with ideal supplies at
the TopMetal1 pins.

DRC and LVS
-----------

The sign-off runs of both releases found no DRC marker in the kit's main
deck and matched every pin and port in LVS (``drc`` 3 of 3, ``lvs`` 10 of
10). The kit's extra DRC rules, run on both GDS files in ``make signoff``,
found no marker in any of their six parts on either (below). Density was not
checked, because the layout has fill cells but no metal fill.

Bench, lockstep and mutants
---------------------------

The patched bench checks the SHORT bit in two of its twelve runs:

* ``registers``: ``IRQ_ENABLE[5]`` written alone and as all ones, read back
  at once (mask 0x3F). A write of 1 to SHORT without its event leaves it 0,
  and ``irq`` low.
* ``ticks``: a tick 700 samples into an integration discards it. With only
  SHORT enabled, ``SHORT_COUNT`` is read on every edge, ``irq`` must rise on
  the edge that counts it, and ``IRQ_STATUS`` then reads 0x20. A write of 1
  with a read right after shows SHORT at 0, and ``irq`` falls on the edge
  that ends the write. In the same-cycle case ``IRQ_STATUS`` is written with
  1 on every edge until ``irq`` rises, and SHORT must then read 1 with
  ``SHORT_COUNT`` up by exactly 1. Clearing and setting the enable with
  SHORT set makes ``irq`` fall and rise. Capture soft resets A and B and a
  core soft reset keep SHORT and its enable and raise neither, and each has
  an access to both registers in its first cycle. After ``por_n`` both read
  0 on the first served edge.

On release 3.1's RTL the patched bench fails, and only in those checks
(``make eco-bench-on-3.1``, in CI):

.. code-block:: text

   BENCH FAIL: IRQ_STATUS.SHORT after a discarded integration: read 0x00000000, expected 0x00000020 under mask 0x00000020
   BENCH FAIL: SOFT_RESET_A, IRQ_ENABLE read before the capture reset: read 0x0000001c, expected 0x0000003c under mask 0x0000003f
   BENCH FAIL: IRQ_ENABLE.SHORT alone: read 0x00000000 right after the write, expected 0x00000020 under mask 0x0000003f
   BENCH FAIL: IRQ_ENABLE of all ones: read 0x0000001f right after the write, expected 0x0000003f under mask 0x0000003f
   eco bench on 3.1: 5 checks of the SHORT bit failed, as they must

Each run stops at 12 errors. With a higher limit the ``ticks`` run on 3.1
gave 26, among them ``irq did not rise with SHORT enabled`` and ``irq did
not rise over 600 writes of 1 to IRQ_STATUS.SHORT``. The unpatched bench
passes all twelve runs on the patched RTL. An RTL copy in which a write beats
the event failed only the ``ticks`` run (``irq did not rise over 600 writes``).
The model holds no register behaviour and has no change.

The patched lockstep passed seeds 1, 2 and 3 against release 2.1 with 0, 0
and 345 masked compares of about 75,000 each. Only seed 3 makes short
integrations (14, the first SHORT at 192.15 us), so the sign-off
configuration of 3.2 runs all three seeds. Without the mask seed 3 fails
with 345 errors, the first ``hrdata 00000020, release 2.1 00000000``.
``tests/lockstep/plant.sh``, run from a copy with both patches, caught all
six of its planted faults (on seed 1, where the mask is not used), and an
``irq`` that ignores ``IRQ_ENABLE[5]`` was caught on seed 3.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - Release (``--release``)
     - 27 of 30, 90%
     - 15 of 20, 75%
     - 11, 13, 18; 92, 93, 96, 97, 110, as on 3.1
   * - Sign-off run, the lockstep counted too
     - 27 of 30, 90%
     - 16 of 20, 80%
     - 11, 13, 18; 92, 96, 97, 110
   * - Second draw (``--seed 2``, top-level bench alone, development build)
     - 24 of 30, 80%
     - 19 of 20, 95%
     - 1, 3, 11, 12, 17, 28; 100

The draws pick the same mutants as on 3.1, none in the new bit, and their
verdicts are 3.1's. The survivors were read and not tuned on.

Weaknesses of the new checks: the same-cycle case is hit once a run, at one
clock phase (edge 160 of the reads at seed 1). The reset checks have one core
reset, after one discarded integration. The ``por_n`` checks cannot fail on
3.1, whose bit 5 already reads 0. A short and a drop in one cycle, and a
short lost in the last 3 ``hclk`` cycles before a core reset, are not
covered. The bench's 12 runs took 33 to 40 s on a quiet machine, at the
sign-off command's 40 s, against 37 to 39 s before.

Sign-off runs
-------------

Before the clean run, the sign-off command ran once with ``--record`` on the
development build of the same layout and gave SIGNOFF PASS (30 checks, 21
minutes), which wrote 3.2's figures into ``runs/signoff.csv``.

The first clean ``make signoff NUM_CORES=8``, on a clone of ``4ec979d``,
rebuilt release 2.1 and 3.1 with their released DEFs, built 3.2 with the
development run's DEF (``8068498d...``), passed every own check of both and
gave SIGNOFF PASS for 3.1 (31 checks). Its run for 3.2 failed one check:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 332 s
           error run: read_slang: yosys exited with -9: no output; ...
   SIGNOFF FAIL traunsee_cor_3_2 (not signed off): 30 passed; failed: rtl
   kernel: Out of memory: Killed process 4237 (yosys.bin) ... anon-rss:7846564kB

The reader of the ``rtl`` check was killed for memory while both extra DRC
runs (eight parts of about 2.5 GB) and a CI rehearsal shared the machine, and
the check then fell back to a reader that does not take SystemVerilog. The
same check passed on the development build, 7 of 7 items. The run was stopped
before its extra DRC rules ended. ``make signoff`` now runs the extra rules
four parts at a time (the same four start first as with six), and no CI run
was started beside the second clean run.

The second clean ``make signoff NUM_CORES=8``, on a clone of ``60ed00a``:

.. code-block:: text

   release-2.1: release 2.1 rebuilt from 6978453 with its released DEF
   build/flow/results/ihp-sg13g2/traunsee_cor/base/6_final.def: OK      (make final-check, ae07f290)
   eco: cells added, removed, moved or resized: 0                       (3.2 final DEF 8068498d)
   3.1: scan, clocks, clock corners (6), gds, loss chain 143.941 ns, spare check, spare plants,
        SCAN PASS, XPROP PASS, RESTART PASS, views check (6), equivalence 3365 of 3365
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults
   3.2: scan, clocks, clock corners (6), gds, loss chain 144.080 ns, eco paths (3.1 and 3.2, both
        corners), spare check with 11 spares in use, views check (6), equivalence 3365 of 3365,
        SCAN PASS, XPROP PASS, RESTART PASS
   SIGNOFF PASS traunsee_cor_3_2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 8195 s        (traunsee_cor_drc on 3.1, extra rules on)
   PASS  drc          3 of 3 items passed, 8752 s        (traunsee_cor_drc on 3.2, extra rules on)
   signoff: release 3.1 checks exit 0, extra DRC rules exit 0
   signoff: release 3.2 checks exit 0, extra DRC rules exit 0
   make signoff exit 0 in 9101 s

Both final DEFs equal the development run's. The extra rules' longest part
(``extra4``) took 2.3 hours on each layout against 1.8 hours in 3.1's run,
with the machine slower throughout (every CI step below took 25 to 45%
longer than in 3.1's rehearsal). Memory came within 3.3 GB of
the machine's 47 GB while the 3.2 run's two readers ran beside the eight DRC
parts. ``signoff run signoff/traunsee_cor_3_2.toml --release`` on that build,
started once the sign-off runs had ended, gave SIGNOFF PASS with 31 checks in
24 minutes, with ``signoff/pending`` empty.

``make release-3.1`` ran once on the development checkout and rebuilt 3.1
from ``990fdd0`` in 2 minutes 37 seconds with its released DEF
(``ae07f290...``).

CI ran in full from a clean clone of ``60ed00a`` with an empty ``HOME``: 21
steps passed in 30 minutes 40 seconds, while the last two parts of the extra
DRC rules ran on the same machine. The two new steps took 117 s
(``bench-3.2``: the patched copy's design check, its twelve bench runs and
the lockstep's three seeds) and 162 s (``bench-3.2-on-3.1``). Every older
step took 25 to 45% longer than in 3.1's rehearsal (18 minutes 47 seconds),
the sign-off step 527 s against 371 s. Scaled by that ratio, CI runs about 22 minutes on a
quiet machine, over the 20 minutes that it aims at.

Not checked, or checked only in part
------------------------------------

* The two new flops and their nine gates are off the scan chains (plan,
  section *Reset, scan and clock*), so scan does not reach them.
* The second mutant draw is under the release bar of 85% (80%), as on 3.1.
* The plan's ``clk_core`` spread of 0.47 ns is still missed (0.563 ns, limit
  0.6 ns), and eight pending-model and tick gates stay in their group, as on
  3.1.
* 42 logic cells and 13 registers now lie beyond 200 um of a complete
  cluster.
* Density, the SRAMs' insides and the chip's feed points stay unchecked.
