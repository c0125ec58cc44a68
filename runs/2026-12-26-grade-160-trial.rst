Trial of the 160 MHz grade
==========================

The next grade of the block runs ``clk_core`` at 160 MHz (6.25 ns) with the
pins and outline of release 2.1. Before the top-level bench is locked for that
grade it must hold at 6.25 ns, and the plan of the grade (``doc/plan.rst``,
section *160 MHz grade*) needs a trial of the 2.1 RTL at the new period. This
record covers both. The RTL is unchanged, so the 2.1 layout is unchanged.

The bench at other core periods
-------------------------------

On ``4f70449`` the twelve runs of ``tb/run.sh`` at ``+period_ns=6.25`` gave
10 passed and 2 failed:

.. code-block:: text

   [   361.745 us] gap timed to change 580 ns before the hand-off of record 11
   [   363.755 us] BENCH FAIL: record 11 lane 1 word 0: read 0x1021000b, model 0x1001000b
   [   961.603 us] BENCH FAIL: bench: no core cycle found whose tick is stamped at A index 0

Both are assumptions of the bench's stimulus, not faults of the RTL.

``test=epochs,seed=1``
   The run places a gap so that the synchronized gap count changes while the
   record of lane 1 waits for the dump, and checks that this record shows no
   ``GAP`` (*Traunsee-COR interface*, section *Dump records*). A scratch copy
   of the bench that printed the lane's state showed lanes 0 and 1 ending
   their integration 82 core cycles before the hand-off ``irq`` at both
   periods (615 ns at 7.5 ns, 512 ns at 6.25 ns), and the dump taking lane 1's
   record 33 cycles before it. The gap reached the lanes 70 ns after its
   request at both periods. The fixed lead of 580 ns therefore landed 105 ns
   after the integration's end at 7.5 ns, but in the last cycle of the
   integration at 6.25 ns, where ``GAP`` is the right flag. Records 12 and 13
   then failed because the checker had kept no model for record 11. The lead
   is now 70 ns and 68 core cycles, which is the same 580 ns at 7.5 ns and
   495 ns at 6.25 ns.
``test=ticks``
   The run plans a tick stamped at A index 0. It searches the cycles from 12
   A edges ahead of the wrap for two common periods of ``clk_core`` and
   ``clk_smp_a``. At 7.5 ns a common period is 25 cycles (187.5 ns, 12 edges),
   but at 6.25 ns it is 5 cycles (31.25 ns, 2 edges), so the search covered 4
   edges and never reached the slot. It now covers at least the cycles that
   24 A edges take, which is the same 50 cycles at 7.5 ns.

Both changes are in ``7bd33c3``. ``tb/run.sh`` takes the period as its
argument, 7.5 ns by default, and keeps the logs of other periods apart. All
twelve runs passed at each period, with the figures below (worst over the
runs, ``lane_msps`` from the workload run).

.. list-table:: Top-level bench on the RTL of 2.1, commit ``7bd33c3``
   :header-rows: 1

   * - Period (ns)
     - Runs passed
     - ``loss_flag_cycles`` (at most 24)
     - ``stop_ack_cycles`` (at most 16)
     - ``ahb_stopped_cycles`` (at most 8)
     - ``lane_msps`` (at least 128)
     - Time of the runs
   * - 7.5
     - 12 of 12
     - 19
     - 9
     - 3
     - 132.33
     - 29 s
   * - 6.9
     - 12 of 12
     - 20
     - 10
     - 3
     - 143.85
     - 29 s
   * - 6.4
     - 12 of 12
     - 22
     - 10
     - 3
     - 141.80
     - 30 s
   * - 6.25
     - 12 of 12
     - 23
     - 10
     - 3
     - 140.79
     - 30 s

6.4 and 6.9 ns have a common period with the 15.625 ns sample clock of 625
core cycles (4.0 and 4.3 us), so the ticks run there finds its slot among many
phases. The loss flag is timed on ``hclk``, so its count in core cycles grows
as the period shrinks. Its worst case by the plan's chain is 142 ns, which is
22.7 cycles at 6.25 ns against the limit of 24, so no figure of the RTL misses
its limit at 6.25 ns. ``lane_msps`` is taken over the hand-offs of records 3
to 6. At the shorter periods the lanes reach the writer inside that window and
run at the input rate for the rest of it, so the figure lies below the lanes'
capacity (160 Msample/s at 6.25 ns).

The bench's host loop
---------------------

The 2.1 record listed one weakness of the bench: the host loop could spin
without advancing time if ``irq`` rose while the host was paused. The loop now
waits an ``hclk`` edge in that case, and the ``handoff`` run holds a hand-off
``irq`` with the host paused for 2 us before the host serves it. With the old
loop and the new step, the run printed nothing in 300 s and was stopped by
``timeout`` (exit 124). With the new loop it ends at 448 us of simulated time
in 0.9 s, and prints ``hand-off with the host paused``. The new step was seen
to fail on a scratch copy of the AHB slave whose ``irq`` rises for one cycle
only (``BENCH FAIL: irq fell while the host was paused``, with
``+error_limit=100000`` so that the run reaches the step past the host's
own ``irq`` checks, which fail first).

The trial layout
----------------

``make grade-trial`` (``e53bd1b``, the path classes as of ``f3b6298``) synthesizes
the 2.1 RTL with ``constraints/func_160.sdc`` and takes it through global route
in the variant ``grade160``, with 2.1's floorplan, clock plan, scan swap and
stitch, clock gates, 5% OCV and 0.225 ns of setup uncertainty. Crossings and
``por_n`` are bounded by 6.25 ns. From a clean clone of ``f3b6298`` it took
105 s with 6 threads, and its figures equal those of an 8-thread run. The tree script's search for the read-data registers of each SRAM
followed buffers only, and placement at 6.25 ns put inverter pairs on some
read-data nets (``B_DOUT[16]`` of bank A0 through ``rebuffer4784`` and
``rebuffer4785``), so the first run stopped with ``reads into 13 registers, not
32``. The search now follows inverter pairs too. The 2.1 layout has no inverter
on a ring SRAM's read data, so its tree is built as before.

.. code-block:: text

   synthesis: 30039 cells (29064 without buffers and ties), 525369 um2 of cells
   stage report: clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
   stage report: clk_core       -0.14      -0.56      5      0.10       0.00      0
   stage report: hclk            0.54       0.00      0      0.11       0.00      0
   stage report: clk_smp_a       7.78       0.00      0      0.10       0.00      0
   stage report: clk_smp_b       7.69       0.00      0      0.07       0.00      0
   stage report: cells 41494 (13034 buffers and inverters), cell area 732744 um2, macro area 962666 um2

``flow/path_classes.tcl`` sorts every end by class. The same script on the
global-route database of the clean 2.1 build of ``6978453`` gives the 133 MHz
column. The plan's section *Trial paths* has the whole table. The classes that
lose most are these:

.. list-table:: Setup at the slow corner, global-route parasitics (ns)
   :header-rows: 1

   * - Class
     - 133 MHz
     - 160 MHz
     - Ends failing, under 0.3 ns
   * - Clock gate enable
     - +0.784
     - -0.141
     - 5, 15
   * - SRAM read data
     - +1.352
     - +0.039
     - 0, 256
   * - Lane model and control
     - +0.894
     - +0.255
     - 0, 2
   * - Lag correlator
     - +0.792
     - +0.295
     - 0, 1
   * - Lane fetch
     - +0.918
     - +0.306
     - 0, 0

Hold at the fast corner is met on every class (worst +0.075 ns, an SRAM
write-data pin), and so are recovery (+0.982 ns) and removal (+0.241 ns). The
worst path ends at a pending-model gate of lane 2:

.. code-block:: text

                             3.14    3.14   clock network delay (propagated)
                     0.06    0.00    3.14 ^ g_lane[2].u_lane.delay[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                     0.06    0.01    7.36 ^ g_lane[2].u_lane.g_pending_gate[3].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                             1.25    7.50   clock network delay (propagated)
                            -0.12    7.22   library setup time
                                    -0.14   slack (VIOLATED)

The gate's clock comes 1.9 ns before that of the flop that launches its
enable, because each gated tree is padded below its gate. The worst read path
runs from ``g_ring[3].u_bank_a.u_macro/B_DOUT[10]``, whose clock-to-output is
5.62 ns, to ``u_arbiter_a.bank_data[106]`` with +0.039 ns. The plan draws its
remedies from these two paths.

.. image:: ../doc/images/trial_160_grt.png
   :width: 480
   :alt: Trial layout at global route, the same floorplan as release 2.1

.. image:: ../doc/images/trial_160_congestion.png
   :width: 480
   :alt: Congestion map of the trial: notch in blue, SRAMs in grey, over-used global-route cells in red

``flow/congestion_map.py`` draws the global-route cells over their adjusted
capacity from the last congestion report of the stage. There are 380, every
one with free tracks, against 439 on the 2.1 layout. Both layouts have them
at the west mouth of the channel between banks B0 and B1 and in the 8 um strip
between the B banks and the notch wall. The placement picture shows the same
floorplan and cell spread as 2.1.

The grade's configuration
-------------------------

A scratch copy of the sign-off configuration, with a design file that sets
``clk_core`` to 6.25 ns, the grade's constraints, a goal of ``period_ns`` at
most 6.25 and the power goal of 58.9 mW, passed ``signoff validate``. On the
clean build of ``8e14d20``, ``signoff run ... --only lock,design,bench`` then
passed in 86 s, with all twelve bench runs at ``+period_ns=6.25`` through the
sign-off command:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 86 s
   figures: bench_lane_msps=140.79 bench_workload_end_ns=2.128e+05 bench_loss_flag_cycles=21 ...

Under its own name (``traunsee_cor_160``) the lock check made only its
``files`` item, because no locked limits file has that name. With ``name =
"traunsee_cor"`` it also made the ``limits`` item (``0 locked limits files of
this name are not included``), so the plan names the grade's configuration
that way.

The 133 MHz build
-----------------

The constraints now take ``core_period`` from the file of each grade
(``func.sdc`` and ``shift.sdc`` set 7.5 ns). Synthesized with them, the 2.1
RTL gave a netlist byte for byte equal to that of the clean 2.1 build. The
clean ``make signoff`` of this release checks the final DEF (record
*Release 2.1*, section *Sign-off with the bench for every period*).

Not checked
-----------

* The trial stops at global route. Its figures have no clock-tree repair
  after routing, no detailed routing and no extraction. At 133 MHz those moved
  the classes above by 0.1 ns or less, except the gates (0.1 ns worse) and
  recovery (0.47 ns better).
* The bench was run at four periods only. The restart simulation, scan shift
  and the four-state simulation were not run at 6.25 ns.
* The scratch copy that printed the lane's state is not kept, because the
  bench does not reach inside the design.
