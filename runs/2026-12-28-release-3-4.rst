Release 3.4: status records behind a lane that has not reached a discarded integration
======================================================================================

Release 3.4 mends one fault of function of release 3.3 and is laid out afresh
on release 3.3's outline, pins and pin order. 3.1's ``rtl/``, ``tb/`` and
``model/`` are unchanged. The changes of releases 3.2 to 3.4 stand in
``eco/`` and are applied in order to a copy in ``build/v3_4/source``.

The fault
---------

Release 3.3 moved the status-only records of a discarded short integration
into the next integration's record set only when a lane was still inside the
discarded integration at the tick, in its first 1,024 steps (``tick_discard``),
or when the dump had a set open for it. A lane that was still in the
integration before, or that waited with its ``DATA`` record of it, moved only
its own next start when it began the next integration (``start_moved``). If
every lane that had entered the discarded integration had been ended by an
event, no lane raised ``tick_discard``, the records stayed at the discarded
start ``b``, and the dump wrote a record set of their own for the discarded
steps, with the lane behind shown ``IDLE`` and a sequence number of its own.

The mend (``eco/rtl_3_4.patch``) registers ``start_moved`` as ``next_moved``
and gives the lane's position as ``moved_from``. In the cycle after a lane
moves its next start past a discarded integration, its position is still
``b``, and every other lane whose status-only record waits with
``record_start`` at ``b`` takes the tick's index through ``discard_peer``, as
it does for ``tick_discard``. The dump has no set open at ``b`` then, because
it keeps the set before ``b`` open until the lane behind has handed its record
over. The discard is counted as before, when the lane behind reaches the
tick's index or when an event ends it in the discarded steps.

A flag raised at the tick itself, by a lane in progress whose integration
ends 1 to 1,023 steps before the tick's index, would miss a lane that waits
with its ``DATA`` record of the integration before (case G below), and would
move the records even when the lane behind is then ended by an event before it
reaches ``b``, where no discard is counted. Moving the records when the lane
behind starts the discarded steps covers both. That alternative was reasoned
about, not built.

The tests
---------

``eco/tb_3_4.patch`` adds three cases to the ``ticks`` run, which now lasts
3.29 ms of its 4 ms limit:

.. list-table::
   :header-rows: 1

   * - Case
     - Lanes
     - Checks
   * - F
     - lane 0 at K = +1,500 behind the other lanes at -1,500; the others
       disabled about 300 samples after ``b``, a tick about 600 samples after
       ``b`` before lane 0 reaches it
     - the set that ends at ``b``, then the set from the tick's index with
       lane 0 ``DATA`` and the others ``DISABLED``, consecutive sequence
       numbers, ``SHORT_COUNT`` up by one, ``DROP_COUNT`` unchanged
   * - G
     - lane 2 at K = +100 behind lanes 0 and 1 at -100; lanes 0 and 1
       disabled about 100 samples after ``b``, a tick about 156 samples after
       ``b`` that reaches lane 2 while its ``DATA`` record of the integration
       before waits for the dump
     - as in case F, with lane 2 ``DATA``
   * - H
     - lane 2 at K = +1,500 behind lanes 0 and 1 at -1,500; lane 0 disabled
       about 300 samples after ``b``, a tick about 600 samples after ``b``,
       then lane 2 disabled before it reaches ``b``
     - lane 0's record moves with lane 1 (``tick_discard``) while the set
       before ``b`` stays open: the set that ends at ``b`` with lane 2
       ``DISABLED``, then the set from the tick's index with lanes 0 and 2
       ``DISABLED``

Case F is the fault as found. Case G reaches the same fault through a lane
that waits with its record. Its tick must meet lane 2 in a window of about 28
core cycles. Scratch runs with a probe inside the design found the window at
ticks 155 to 166 samples into the grid at 6.25 ns and 158 to 170 at 7.5 ns
(seeds 1 to 4), so the case ticks at 162. The probe stands in
``tb/traunsee_cor_tb_skew.sv``, which ``tb/run.sh`` builds and the sign-off
bench does not, and there it fails the run if the tick misses the waiting
record. Case H was added for survivor 101 of the sign-off command's control
draw (lane 0's ``discard_peer`` through ``tick_discard`` held at 0), which
the bench with cases F and G alone did not catch, because no earlier case made
lane 0 follow a running lane while the dump was still busy with the set
before. A copy of the RTL with that mutation planted failed case H alone.

``make bench-3.4-on-3.3`` builds release 3.3's RTL with release 3.4's bench
and passes only if checks of cases F and G fail and nothing else does. It
raises the bench's error limit, since both cases sit in one run. Case H
passes on 3.3. On the development build::

   bench 3.4 on 3.3: 12 DISCARD case F checks failed, as they must
   bench 3.4 on 3.3: 11 DISCARD case G checks failed, as they must

Some of the failure lines on release 3.3::

   DISCARD case F, disable: record 2 lane 0: IDLE on an active lane
   DISCARD case F, disable: extra record set 3: lane 0 DATA, lane 1 DISABLED, lane 2 DISABLED
   DISCARD case F, disable: SHORT_COUNT reads 0, the records show 1 discarded integrations
   DISCARD case G, disable: extra record set 3: lane 0 DISABLED, lane 1 DISABLED, lane 2 DATA

On the mended RTL all twelve runs pass at 6.25 and 7.5 ns, and in both the
probe saw case G's tick meet the waiting record.

Lane counts
-----------

The plan allows three to five lanes, and the block is built with three. Case F
takes every lane of the build. Scratch builds of the bench with ``NUM_LANES``
set to 4 and 5 in a copy of the RTL, running case F alone at 6.25 ns:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Release 3.3
     - Release 3.4
   * - 3
     - extra set, lane 0 ``IDLE``
     - pass
   * - 4
     - not run
     - pass
   * - 5
     - extra set, lane 0 ``IDLE``
     - pass

The first five-lane build stopped with a null handle in the bench's
scoreboard (``tick_inside``) at the first record set, on both releases. A
build with one more print in that function ran through, which points to the
simulator's build of the bench rather than the design. It was not pursued.

The layout
----------

The flow and its settings are release 3.3's, in the flow variant ``v3_4``
(``MAKE_3_4``). Synthesis gave 31,406 cells (5,916 registers, three more than
3.3), and the flow ran from synthesis to the final database in 3 minutes at
8 threads (final DEF ``5e22cbce...``). The spare clusters follow 3.3's rules
and came to 105 clusters on this placement, with 116, 22, 12 and 16 spare
flops on ``clk_core``, ``hclk``, ``clk_smp_a`` and ``clk_smp_b``. The spare
check first failed on 3.3's counts (110 clusters and 120, 14, 10 and 14
flops), with every reach met, and ``SPARES_3_4`` gives it 3.4's counts. Its
planted ``missing`` fault is caught at 104 of 105.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3
     - Release 3.4
   * - Setup, slow (func and shift)
     - +0.268 ns
     - +0.276 ns, at the alive toggle of antenna B
   * - Hold, fast
     - +0.037 ns
     - +0.076 ns, at ``g_ring[0].u_bank_b``'s ``B_ADDR[4]``
   * - Power on the workload, typical
     - 56.85 mW
     - 57.20 mW
   * - IR drop, VDD and VSS
     - 0.098%, 0.082%
     - 0.127%, 0.086%
   * - ``clk_core`` insertion and spread, slow, macros counted
     - 2.437 ns, 0.532 ns
     - 2.547 ns, 0.516 ns
   * - ``hclk`` insertion, slow
     - 1.362 ns
     - 1.495 ns
   * - Loss chain, antenna B
     - 144.092 ns
     - 143.749 ns
   * - Spare clusters; farthest logic cell, register
     - 110; 161.9 um, 199.0 um
     - 105; 180.3 um, 171.0 um
   * - Placed cells
     - 42,441
     - 42,376
   * - Equivalence, final netlist
     - 3,356 of 3,356
     - 3,356 of 3,356

Every own check of the final layout passed in ``make checks-3.4``: backend
checks, scan chains, clock trees at every corner and mode, clock corners, the
GDS check, the loss chain, the spare check with its planted faults, the views
of both modes at three corners on sign-off's parasitics, equivalence, scan
shift of all eight chains, the four-state reset simulation of the patched RTL
and the final netlist, and the restart simulation (seed 1: 589,473 and
589,387 sample words and 3,058,595 core words, 81 short integrations, none
lost, duplicated, corrupted or dropped).

Sign-off
--------

The development build's sign-off run with ``--record`` gave SIGNOFF PASS
(30 checks; ``record`` not applicable while recording). An earlier run of the
same layout with the bench before case H passed too, with survivor 101 in the
control draw (16 of 20). With case H::

   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
     85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS traunsee_cor_3_4: 30 passed; not applicable: rebuilt, levels, faults, record

The survivors of the draw are 0 (a bit of ``tick_index`` held in
``moved_before``, as on 3.3), 12, 14 and 19 (release 3.1's logic), and of the
control draw 95, 96 and 110, the same mutations that survived 3.3's draw.

Clean make signoff and --release
--------------------------------

From a clean clone of ``82025ee`` beside the lock, with ``build`` empty,
``make signoff NUM_CORES=8`` rebuilt release 3.3 (final DEF ``49f84d8c...``,
checked) for the frozen check, built release 3.4 with the same final DEF
``5e22cbce...``, and passed every own check of it. Its run of the sign-off
command::

   PASS  lock         2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS traunsee_cor_3_4: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules found no marker in all six parts (8,935 s, with
the CI rehearsal and the ``--release`` run below beside them), and the target
ended with exit 0 after 157 minutes. ``signoff run
signoff/traunsee_cor_3_4.toml --release`` on that build gave SIGNOFF PASS
(31 checks, 28 minutes) with ``signoff/pending`` empty. Its draws caught 26 of
30 and 16 of 20 mutants. The control survivors there were 92, 95, 96 and 110,
the same mutations that survived 3.3's ``--release`` run (numbered 92, 95, 96
and 109 there).

A rehearsal of ``.ci/run`` from a clean clone of ``82025ee`` with an empty
``HOME`` passed all 21 steps in 51 minutes (3,063 s), beside the clean
``make signoff``. ``bench-3.4-on-3.3`` there gave 12 checks of case F and 11
of case G failing, as they must.

Not checked
-----------

The insides of the SRAMs (black boxes in DRC and LVS), density (fill cells but
no metal fill), the chip grid's feed points, scan capture mode, four and five
lanes in the sign-off bench, and case G's window at clock phases or periods
other than those run.
