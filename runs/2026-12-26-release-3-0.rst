Release 3.0: the 160 MHz grade of release 2.1
=============================================

Release 3.0 runs ``clk_core`` at 6.25 ns with the RTL of release 2.1
(``6978453``) unchanged, laid out afresh on 2.1's floorplan with two changes
to the clock tree, and held to 2.1's ports, pins, pin order and outline by the
``[frozen]`` check against 2.1's final DEF. ``hclk`` and the sample clocks keep
their periods. The record *Clock tree of the 160 MHz grade* gives the runs
that built the tree, and ``doc/plan.rst``, section *160 MHz grade*, the plan
and its outcome.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Called for by
   * - Constraints
     - ``core_period`` 6.25 ns in both modes, so that every crossing and
       ``por_n`` is bounded by 6.25 ns. The alive toggles' crossing is bounded
       by 1.0 ns.
     - The grade, and the loss flag's chain (plan, section *Cycle figures*,
       row S1)
   * - Clock tree
     - The pending-model and tick gates take their clock from later points
       of the ungated trees. The ring macros are clocked about 0.4 ns before
       their read registers, which are delayed to the latest register of the
       clock.
     - Five failing clock gate enables and the SRAM read at +0.039 ns in the
       first trial, and the ``clk_core`` spread of 0.819 ns with a lead taken
       from the regional tree
   * - RTL
     - None. No report called for one, so the two-cycle read, the split delay
       step, the split accumulator and a fourth reset stage are not built.
     - 
   * - Sign-off
     - Goals of ``period_ns`` at most 6.25 and ``power_mw`` at most 58.9,
       ``[frozen]`` against 2.1, the lockstep against 2.1 as extra bench.
     - The grade's plan, section *Sign-off of the grade*
   * - Own checks
     - The loss-flag chain on the final layout (``make loss-chain``), the
       macros' leads in the clock check, and the restart, four-state and
       lockstep simulations at 6.25 ns.
     - The grade's plan
   * - Restart simulation
     - A dropped integration passes only when both dump buffers are with the
       host, as *Traunsee-COR interface* allows.
     - Seed 1 at 6.25 ns dropped one integration that way

Timing
------

Worst slack in ns of each check in each mode and corner, with its end. The
2.1 figures are from the ``--release`` run on the clean build of ``f3b6298``,
the 3.0 figures from the grade's sign-off run with ``--record`` on ``cf91bad``
(``build/signoff/full``). The clean ``make signoff`` and ``--release`` runs on
``f2892d2`` rebuilt the same final DEF (``a06044ff...``) and gave the same
``setup_slack_ns`` (+0.218), ``hold_slack_ns`` (+0.061) and ``power_mw``
(56.817). Shift mode has no recovery or removal check, because
its resets come from the test-mode pin under case analysis.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Release 2.1 (7.5 ns)
     - Release 3.0 (6.25 ns)
   * - func, slow
     - Setup
     - +0.688 at ``u_xbar_b.g_word[1].u_gate.u_cell/GATE``
     - +0.218 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D`` (the
       1.0 ns bound); +0.311 at ``g_lane[0].u_lane.g_pending_gate[2]`` among
       the clocked paths
   * - func, slow
     - Output setup
     - +0.665 at ``hresp``
     - +0.456 at ``hreadyout``
   * - func, slow
     - Hold
     - +0.222 at ``g_ring[0].u_bank_b.u_macro/A_DIN[30]``
     - +0.212 at ``g_ring[0].u_bank_b.u_macro/A_DIN[30]``
   * - func, slow
     - Recovery
     - +1.987 at ``u_arbiter_b.bank_data[82]/RESET_B``
     - +1.059 at ``g_lane[1].u_lane.step_count[12]/RESET_B``
   * - func, slow
     - Removal
     - +0.681 at ``u_capture_a.alive/RESET_B``
     - +0.850 at ``u_ahb.model[12]/RESET_B``
   * - func, typical
     - Setup
     - +3.060 at ``u_arbiter_a.bank_data[20]/SCD``
     - +0.514 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``
   * - func, typical
     - Hold
     - +0.167 at ``g_ring[1].u_bank_a.u_macro/B_ADDR[5]``
     - +0.158 at ``g_ring[1].u_bank_b.u_macro/A_ADDR[3]``
   * - func, typical
     - Recovery, removal
     - +4.025, +0.377 at ``u_xbar_b.word_data[15]/RESET_B``
     - +2.967, +0.478 at ``u_ahb.model[12]/RESET_B``
   * - func, fast
     - Setup
     - +3.529 at ``u_arbiter_a.bank_data[20]/SCD``
     - +0.691 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``
   * - func, fast
     - Hold
     - +0.044 at ``g_dump[0].u_buffer.u_macro/A_DIN[16]``
     - +0.061 at ``g_ring[2].u_bank_b.u_macro/A_DIN[29]``
   * - func, fast
     - Output hold
     - +0.220 at ``hresp``
     - +0.219 at ``hresp``
   * - func, fast
     - Recovery
     - +5.188 at ``u_arbiter_b.bank_data[82]/RESET_B``
     - +4.058 at ``g_lane[1].u_lane.u_fetch_b.req_word[8]/RESET_B``
   * - func, fast
     - Removal
     - +0.213 at ``u_xbar_b.word_data[15]/RESET_B``
     - +0.272 at ``u_ahb.model[12]/RESET_B``; core reset +0.301 at
       ``u_arbiter_a.bank_data[72]/RESET_B``
   * - shift, slow
     - Setup
     - +1.427 at ``g_lane[1].u_lane.phase[15]/D`` (the crossing bound)
     - +0.218 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``
   * - shift, slow
     - Hold
     - +0.292 at ``g_lane[2].u_lane.delay_rate[13]/D``
     - +0.311 at ``g_lane[0].u_lane.pending_delay[19]/SCD``
   * - shift, typical
     - Setup, hold
     - +3.874, +0.173
     - +0.514, +0.180
   * - shift, fast
     - Setup
     - +5.222 at ``g_lane[1].u_lane.phase[15]/D``
     - +0.691 at ``u_clock_reset.g_antenna[1].u_alive_sync.stage1/D``
   * - shift, fast
     - Hold
     - +0.099 at ``g_lane[0].u_lane.u_fetch_a.buffer[17]/SCD``
     - +0.096 at ``u_ahb.model[309]/D``, from ``hwdata[21]``

Register names drop the synthesis suffix (``$_DFF_PP0_`` and the like). In
both releases every output hold is at ``hresp`` and every output setup on
``hclk``, whose period does not change. The path classes of the final layout
at the slow corner: clock gate enable +0.311, SRAM read data +0.402, SRAM
address and enable +0.343, lag correlator +0.403, lane fetch +0.442, bank
grant +1.140 and read crossbar +0.713 (its word gate). Gating hold at the
fast corner keeps +0.585 and read-data hold +1.635.

Power
-----

Sign-off's power on the workload at the typical corner, by the plan's groups
(``python3 flow/power_breakdown.py build/signoff/full/power``), against the
plan's table:

.. list-table::
   :header-rows: 1

   * - Group
     - 2.1 (mW)
     - Plan for 3.0 (mW)
     - 3.0 (mW)
   * - ``clk_core`` trees, ungated and gated, and the clock gates
     - 12.899
     - 15.479
     - 15.686
   * - ``clk_core`` registers, ungated and gated
     - 19.107
     - 22.928
     - 22.169
   * - Logic, buffers and inverters
     - 6.717
     - 8.060
     - 7.750
   * - SRAMs
     - 7.985
     - 9.582
     - 8.319
   * - ``hclk`` and sample-clock trees and registers
     - 2.802
     - 2.802
     - 2.893
   * - Total
     - 49.509
     - 58.851
     - 56.817

The total meets the goal of 58.9 mW. Only the trees come out above the plan,
by 0.21 mW, from the 21 buffers of the ring macros' clocks. The SRAMs come out
lowest against the plan, because their reads follow the samples and not the
core clock. The workload run is 212.8 us at 6.25 ns against 223.8 us at
7.5 ns.

Clock trees
-----------

Late arrivals in ns from ``make clock-corners`` (func mode; shift mode gives
the same), with the spread of the macros and registers of each clock:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Limit
     - 2.1
     - 3.0
   * - ``clk_core``, slow
     - 3.5, spread 0.6
     - 2.50 to 2.99, 0.491
     - 2.436 to 2.946, 0.510
   * - ``hclk``, slow
     - 2.7, spread 0.6
     - 1.59 to 2.03, 0.442
     - 1.899 to 2.227, 0.327
   * - ``clk_smp_a``, slow
     - 3.5, spread 0.5
     - 2.21 to 2.56, 0.353
     - 1.527 to 1.884, 0.358
   * - ``clk_smp_b``, slow
     - 3.5, spread 0.5
     - 2.07 to 2.46, 0.386
     - 2.167 to 2.533, 0.366
   * - ``clk_core``, typical and fast
     - 
     - 1.56 to 1.86, 1.05 to 1.24
     - 1.533 to 1.825, 1.035 to 1.222
   * - Clock-pin transition, worst pin
     - 150 ps
     - 127 ps at slow
     - 144 ps at slow, at ``g_lane[1].u_lane.g_pending_gate[2]``; 97 ps at
       typical

The ring macros lead their read registers by 0.320 to 0.445 ns at the slow
corner, and the registers of each spread over at most 0.009 ns
(``make backend-checks``).

Cells, utilization and IR drop
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0
   * - Cells at synthesis
     - 29,579
     - 30,002
   * - Placed cells, fill and taps left out
     - 39,948
     - 39,958
   * - Cell area
     - 716,374 um2
     - 714,333 um2
   * - Utilization on the L (``make gds-check``)
     - 54.2%
     - 54.2%
   * - Static IR drop, worst rail
     - 0.13% (VDD)
     - 0.108%, 1.29 mV
   * - DRC, router violations, antennas, LVS
     - clean
     - clean

The IR figure assumes ideal supplies at the block's TopMetal1 pins. The plan
expected the drop to grow with the current, to about 0.16%, and the sign-off
run read 0.108%.

Cycle figures
-------------

Worst over the twelve runs of the top-level bench, on the RTL at each
release's period, and the loss chain from the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 2.1 at 7.5 ns
     - 3.0 at 6.25 ns
   * - ``loss_flag_cycles``
     - 24 core cycles
     - 19
     - 21 in sign-off's bench runs; 23 in ``tb/run.sh 6.25`` (record *Trial of the 160 MHz grade*)
   * - Loss flag chain from the sample clock pin, final layout
     - 150 ns at 6.25 ns
     - -
     - 144.888 ns (antenna B), 23.18 cycles
   * - ``stop_ack_cycles``
     - 16 core cycles
     - 9
     - 10
   * - ``ahb_stopped_cycles``
     - 8 ``hclk`` cycles
     - 3
     - 3
   * - ``lane_msps``
     - at least 128
     - 132.33
     - 140.79
   * - Restart, resume of the restarted domain
     - 64 of its cycles
     - 12 sample, 5 core cycles
     - 12 sample, 5 core cycles

Sign-off runs
-------------

All runs below used 8 threads for the flow.

``make signoff NUM_CORES=8`` on a clean clone of ``f2892d2``, with ``build``
linked to an empty folder:

.. code-block:: text

   release-1.1: 1.0 eef98b7f74727cdbff41a7e0b4726b7f, 1.1 189f4ee80074d3b7815ccaeb9d832c0e
   release-2.1: 76ae39a84de4fac39bcb51f9f51b9334  base/6_final.def
   scan check: passed            clock check: passed            gds check: passed
   clock corners: passed in func and shift mode at the slow, typ and fast corners
   loss chain: antenna b: 144.888 ns, 23.18 core cycles of 6.250 ns, limit 24 cycles (150.000 ns)
   SCAN PASS   XPROP PASS   RESTART PASS   views check: passed (six)
   equivalence: 3365 of 3365 compare points proved, 0 undecided, 0 differences
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 6788 s        (traunsee_cor_drc, extra rules on)
   signoff: checks exit 0, extra DRC rules exit 0
   real    120m37.885s

The grade's final DEF came out as ``a06044ff97e44777a95ed00215395b19``, the
DEF of the development run. The sign-off command's run ended 24 minutes after
the start, with ``record`` within its 2% of ``runs/signoff.csv``. The
extra DRC rules ran beside the other checks and found no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - extra0
     - extra1
     - extra2
     - extra3
     - extra4
     - extra5
   * - Runtime (min)
     - 66
     - 13
     - 9
     - 9
     - 111
     - 5
   * - Markers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Density was not checked, because the layout has fill cells but no metal
fill.

``signoff run signoff/traunsee_cor.toml --release`` on that build gave
SIGNOFF PASS with 31 checks in 18 minutes, and ``signoff/pending`` is empty.
Its mutant draw counts the top-level bench alone:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - Release (``--release``)
     - 27 of 30, 90%
     - 15 of 20, 75%
     - 11, 13, 18; 92, 93, 96, 97, 110, as on 2.1
   * - Sign-off run, the lockstep against 2.1 counted too
     - 27 of 30, 90%
     - 16 of 20, 80%
     - 11, 13, 18; 92, 96, 97, 110
   * - Second draw (``--seed 2``, top-level bench alone)
     - 24 of 30, 80%
     - 19 of 20, 95%
     - 1, 3, 11, 12, 17, 28; 100

The release draw's survivors are those of 2.1, whose answers stand in record
*Release 2.1*, section *Mutant survivors*. The lockstep catches mutant 93 (the
B arbiter's round-robin pointer loaded on an inverted enable), whose grant
order differs at the ports but which the top-level bench's checks allow. The
second draw was read and not tuned on. Its survivors are those of 2.1's second
draw and one more, 17, which takes the fetch's ``wanted`` as true while a
request waits for its grant. Read from the RTL, it changes the fetch only
while a lane waits for a grant, and at 6.25 ns each lane asks for a word in
fewer core cycles than at 7.5 ns, where 2.1's bench caught it. No probe was
run to confirm the reading.

The loss-chain check failed, as it should, on a constraints file that adds
40 ns of source latency to ``clk_smp_a`` (184.520 ns, 24.60 cycles of 7.5 ns,
on a final layout of 2.1), and on one that cuts the alive toggles' path with
a false path (no timed path). The lockstep bench caught six planted faults at
6.25 ns, and the restart simulation all 18 of its plants.

CI ran in full from a clean clone of ``49679fd`` (the code of ``f2892d2``)
with an empty ``HOME``: 18 steps passed in 24 minutes 56 seconds, with the
``--release`` run and the extra DRC rules running on the same machine. Its
sign-off step (lock, design, bench at 6.25 ns, coverage and mutants) took
11 minutes and the restart plants 6 minutes.

Not checked, or checked only in part
------------------------------------

* The second mutant draw is under the release bar of 85% (80%), and mutant 17
  is answered by reading the RTL only.
* The ``clk_core`` spread (0.510 ns) meets the specification's 0.6 ns but not
  the plan's 0.47 ns, and five macros lead by less than the 0.40 ns sought.
  The worst clock-pin transition is 144 ps at the slow corner against 150 ps.
* The unit benches of the arbiter, the lane, the sample path and the clock
  infrastructure run ``clk_core`` at 7.5 ns. The top-level bench, the
  lockstep, the restart and the four-state simulations run at 6.25 ns.
* The restart bench's drop rule cannot tell a wrong drop within about 50 core
  cycles of a release from a right one.
* Density is not checked (fill cells, no metal fill), the SRAMs are black
  boxes in DRC and LVS, the IR figure assumes ideal supplies at the block's
  pins, and the figures rest on the kit's SRAM views.
