Release 3.3: three faults mended, a new layout
==============================================

Release 3.3 mends three faults of function of release 3.2 and the Liberty views
of every release, and is laid out afresh on release 3.2's outline, pins and pin
order. 3.1's ``rtl/``, ``tb/`` and ``model/`` are unchanged. The changes of
releases 3.2 and 3.3 stand in ``eco/`` and are applied in order to a copy in
``build/v3_3/source``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Change
   * - RTL (``eco/rtl_3_3.patch``, after ``eco/rtl.patch``)
     - ``cor_lane``: the record start moves to a discarding tick's index one
       cycle after the tick (running lanes by their own window, waiting
       status records by ``discard_peer``, the next start of a lane that
       ended by length by ``next_short``, also after an event has cleared
       its pending tick), and a lane that an event ends in the discarded
       steps reports the discard. ``cor_dump``: an open record
       set moves with its lanes. ``cor_clock_reset``: ``STATUS.LOST`` reads
       ``lost_next``. ``cor_ahb_slave`` and ``traunsee_cor``: ``lanes_on_q``,
       synchronized to ``clk_core``, tells the time base whether any lane is
       enabled. ``record_start`` and ``current_start`` load by enable, not
       behind clock gates.
   * - Bench (``eco/tb_3_3.patch``)
     - ``DISCARD`` checks in the ``ticks`` run (cases A to E), ``LOST``
       checks in both ``loss`` runs, ``BASE`` checks in the ``epochs`` run;
       ``tb/traunsee_cor_tb_skew.sv`` holds lane 1's enable back one core
       cycle in ``tb/run.sh`` builds only
   * - Lockstep
     - unchanged: release 3.2's mask of the ``SHORT`` bit; seeds 1 to 3 pass
       with no new mask
   * - Layout (flow variant ``v3_3``)
     - release 3.1's flow with clock buffers every 300 um and spare clusters
       over the free core, 50 um inside the reach (``MAKE_3_3`` in the
       Makefile)
   * - Views (all releases)
     - each corner's timing views written on that corner's signed-off
       parasitics, handed off with ``traunsee_cor_slow``, ``_typ`` and
       ``_fast.spef`` (record *Hand-off views on sign-off's parasitics*)

The faults and their tests
--------------------------

Each new check was run on release 3.2's RTL and on the mended RTL. ``make
bench-3.3-on-3.2`` builds release 3.2's RTL with release 3.3's bench and
passes only if ``DISCARD``, ``LOST`` and ``BASE`` checks fail and nothing
else does. Its run on the development build gave::

   bench 3.3 on 3.2: 14 DISCARD checks failed, as they must
   bench 3.3 on 3.2: 10 LOST checks failed, as they must
   bench 3.3 on 3.2: 4 BASE checks failed, as they must

Some of the failure lines on release 3.2::

   DISCARD case A, disable: extra record set 3: lane 0 DATA, lane 1 DATA, lane 2 DISABLED
   DISCARD case A, disable: record set 2 lane 0 reads IDLE, expected DATA
   DISCARD case B, disable: DROP_COUNT went from 0 to 1
   LOST clk_smp_a held low, STATUS.LOST_A: the read sampled on edge 6, on which irq rose, returns 0, expected 1
   BASE 0b001 -> 0b010, lane 1 a cycle late: lane 1 record set 6 runs on BASE 114 taken at the tick after the write, expected the kept BASE 56

On the mended RTL all twelve runs pass at 6.25 ns (32 s), and the ``BASE``
run reports "lane 1 keeps BASE 56" for the swap in one write and a new
``BASE`` for the swap through 0. The swap in one write shows the fault only
with the two enables crossing on different core edges, which only the skew
module of ``tb/run.sh`` gives; sign-off's bench runs the case without it, where
3.2 and 3.3 behave alike. Case B uses three lanes at K = +1,500, -1,500 and
+200, since the build has three.

The fourth fault, the views, has its record (*Hand-off views on sign-off's
parasitics*): ``make views-check`` now compares each view with the flat block
on sign-off's parasitics, fails every mode and corner of the nominal views and
passes the new ones. ``make views-3.2`` rebuilt release 3.2 from ``60ed00a``
(both final DEFs equal to the released ones) and passed the check on its
rewritten views, within 12.7 ps at slow.

The lockstep against release 2.1 passes seeds 1 to 3 on the mended RTL with 0
errors and release 3.2's 345 masked ``SHORT`` compares on seed 3, so none of
the three changes shows on its stimulus.

Cases C, D and E
----------------

The ticks run gained three cases in which the lanes, near K = 0, end an
integration by length at b and the dump takes their DATA records one after
another. In case C the tick's stamps reach the lanes while lane 2's record
waits, in case D before lane 2 reaches b, and lane 2 is disabled while its
record waits. Case D found a fault of the first mend: the disable cleared
the lane's pending tick, and the next start then stayed at b, so the host saw
a set of its own for lane 2 with lanes 0 and 1 ``IDLE``::

   DISCARD case D, disable: record 2 lane 0: IDLE on an active lane

``next_discard`` is now also set from a pending tick. Case E (a tick about 53
samples after b reaching the lanes before b, every lane disabled while lane 0
runs between b and the tick's index) catches the sign-off draw's survivor 23,
``next_short`` held false in lane 0 alone, which cases C and D missed because
lane 0's record is taken first::

   DISCARD case E, disable: DROP_COUNT went from 0 to 1

Survivor 0 (a bit of ``tick_index`` held in ``moved_before``) needs an event
in the one cycle in which a lane stands at a pending tick's index, which the
bench cannot place from outside the design, so it stays.

The layout
----------

A first version moved the record start in the tick's own cycle and put the
window compare in front of the clock gates of ``tick_index`` and
``record_start``. The flow missed by 0.49 ns at those gates (``u_tick_gate``,
``u_start_gate``), which are clocked 2.2 ns before the registers that launch
the compare. Registering the move met it. The final RTL also drops the compare
with ``INTEG_LEN`` from the window and takes the starts off clock gates:
31,221 cells after synthesis, against 31,983 and 30,012 for release 3.1
(31,089 with the mend of case D).

The first layouts with release 3.1's settings built clock trees 13 to 18
buffers deep, against 6 to 9 on 3.1, with chains of buffers a few um apart on
every trunk, the sample clocks' included. Sign-off and the own checks then
read::

   clock check: hclk        577 registers, arrival 2.487 to 2.746 ns (target 2.7)
   clock check: FAIL hclk arrives at 2.746 ns, beyond 2.7
   FAIL  goals ... power_mw=61.008 (goal 58.9)

The tree builder's timing options (``-no_timing``, no useful or purposeful
skew, ``-no_tree_balance``, ``-no_insertion_delay``) left the depth as it
was, and release 3.1's placement under this tree's scripts still gave 3.1's
trees, so the placement, not the scripts, set it. A buffer every 300 um in
place of 150 um gave trees 5 to 8 deep on the same placement. Its spare check
then failed on the reach: a repair buffer 212.8 um, a macro-side cell
201.5 um and a register 200.2 um from their nearest spares. Sites 50 um inside
the reach (and flops 35 um) gave 88 clusters and a farthest cell at 169.8 um,
but after the mend of case D the new placement put slew buffer
``load_slew9500`` on a long net in the empty northwest, 233.3 um from any
cluster. The clusters now cover the free core as well as the logic: 110
clusters, the farthest logic cell at 161.9 um and the farthest register at
199.0 um (a read-data register that the tree step moves beside its SRAM). A
flop margin of 60 um left 165 ``clk_core`` registers without a cluster in
reach. The cause of the deep trees was not found.

.. list-table:: Release 3.2 beside release 3.3 (development build, DEF ``49f84d8c``)
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.3
   * - Cells synthesized, placed (without fill)
     - 30,003; 40,983
     - 31,079 (sign-off's count); 42,441
   * - Spare clusters; farthest logic cell, register
     - 66 complete; 241.2 um, beyond 200 um for 42 cells and 13 registers
     - 110; 161.9 um, 199.0 um
   * - Setup, slow (worst end)
     - +0.198 ns (alive toggle's 1.0 ns bound)
     - +0.268 ns (the same end)
   * - Hold, fast (worst end)
     - +0.053 ns (``g_dump[1].u_buffer`` ``A_ADDR[0]``)
     - +0.037 ns (``g_ring[1].u_bank_b`` macro)
   * - ``clk_core`` insertion and spread at slow, macros counted
     - 2.763 ns, 0.563 ns
     - 2.437 ns, 0.532 ns
   * - ``hclk``, ``clk_smp_a``, ``clk_smp_b`` insertion at slow
     - 1.405, 1.305, 1.610 ns
     - 1.362, 1.256, 1.835 ns
   * - Worst clock-path slew (slow)
     - 119 ps
     - 120.5 ps
   * - Utilization on the L (GDS check)
     - 54.7%
     - 55.1%
   * - Power on the workload, typical
     - 57.122 mW
     - 56.847 mW (``clk_core`` trees and gates 14.35, spares 0.93)
   * - Static IR drop, VDD and VSS
     - 0.143%, 0.10%
     - 0.098%, 0.082%
   * - Loss chain, antenna A and B
     - 144.080 ns (B)
     - 143.638 and 144.092 ns
   * - Equivalence, final netlist against the RTL
     - 3,365 of 3,365
     - 3,356 of 3,356
   * - Scan chains
     - 8, the two new flops off the chains
     - 8 (1,006 on each ``clk_core`` chain, 555 on ``hclk``, 164 on each
       sample clock); every register on a chain

Own checks
----------

``make checks-3.3`` on the development build passed every check: scan chains
and clock trees, clock corners in both modes at every corner, GDS (nothing on
TopMetal2 or in the notch), the loss chain, the spare check and its five
planted faults, the views of both modes at every corner on sign-off's
parasitics with the LEF's pin access, equivalence (3,356 of 3,356), scan shift
through all eight chains, four-state simulation of the patched RTL and the
final netlist (0 unknown), and the restart simulation on seeds 1 and 2.

Sign-off
--------

The development build's sign-off runs (``--record``) passed 29 checks and
failed ``mutants``: 25 of 30 caught (83.3%, against 85%). Two of the five
survivors are in the new logic of ``cor_lane``, survivors 23 and 0 above. The
other three are release 3.1's. The control draw caught 80%. Case E was added
for survivor 23 afterwards.

Clean make signoff and --release
--------------------------------

From a clean clone of ``24e02dc`` with ``build`` empty, ``make signoff
NUM_CORES=8`` rebuilt releases 3.1 and 3.2 from ``60ed00a`` with both
released final DEFs, wrote and checked 3.2's views again (``views-3.2``), built
release 3.3 with final DEF ``49f84d8c`` (the development build's), passed every
own check of ``checks-3.3`` and ran the sign-off command::

   SIGNOFF PASS traunsee_cor_3_3: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock is not applicable there, because that clone has no lock folder beside
it. The kit's extra DRC rules found no marker in any of their six parts
(6,831 s, beside the other checks), and the target ended with exit 0 after 119
minutes. ``signoff run signoff/traunsee_cor_3_3.toml
--release`` on the same build, from a clone beside the lock, gave::

   PASS  mutants      2 of 2 items passed, 884 s
   all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS traunsee_cor_3_3: 31 passed; not applicable: rebuilt, levels, faults

in 15 minutes, with ``signoff/pending`` empty. The survivors are 0 (above) and
release 3.1's 12, 14 and 19.

CI
--

A rehearsal of ``.ci/run`` from a clean clone of ``1d9466d`` with an empty
``HOME`` passed all 21 steps in 25.5 minutes. The two steps that the later
bench changes touch, ``bench-3.3`` and ``bench-3.3-on-3.2``, passed again from a
clean clone of the final bench with an empty ``HOME`` (14, 10 and 4 checks of
the three rules failing on release 3.2, and no other).

Not checked
-----------

The insides of the SRAMs (black boxes in DRC and LVS), density (fill cells but
no metal fill), the chip grid's feed points (ideal supplies at the block's
pins), and scan capture mode. The cause of the deep clock trees at 150 um was
not found. A second tick within 1,024 samples of a lane's next start while its
record still waits for the dump is not covered by a test, and the interface's
spacing of ticks (8,192 core cycles) keeps it from arising.
