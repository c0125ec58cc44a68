Clock tree of the 160 MHz grade
===============================

The first trial of the grade (record *Trial of the 160 MHz grade*) ran the
RTL of release 2.1 at 6.25 ns on 2.1's clock plan and failed at global route
on five clock gate enables, with the SRAM read at +0.039 ns. The plan
(``doc/plan.rst``, section *160 MHz grade*) gave two tree changes for these
classes. This record covers the runs that built them and the layout that came
out. Every run used the RTL of 2.1 unchanged and the constraints with
``core_period`` at 6.25 ns and the alive toggles bounded to 1.0 ns. The runs
through the final database used 8 threads, except the second and third of
the table in section *Macros inside the spread*, which used 6.

Gates on the regional trees, balanced afterwards
------------------------------------------------

The first form took the 15 pending-model and tick gates out of the regional
gate groups, left them to the tree builder as sinks of the regional trees,
and moved each to an earlier net of that tree before the balance. The balance
did not converge:

.. code-block:: text

   clock balance: 1468 pad buffers in 24 rounds
   clock balance: repaired clk_core_elbow       279 registers, arrival 5.82 to 5.98 ns, mean 5.89

A gate hung on a regional tree moves with every pad at that tree's root. The
gated trees below these gates were the latest of the clock, so each pad on
the regional root made them later still and the next round padded again. The
run was stopped at the tree stage.

Balance first, then move the gates
----------------------------------

The second form keeps the gates in their groups for the first balance, which
then pads every tree as on 2.1 (387 pads on the ``clk_core`` trees in 7
rounds). Only then does each of the 15 gates lose the pads of its own tree
and move to the latest ungated ``clk_core`` net within 200 um, with a load
free under the fanout limit of 8, from which its unpadded tree still reaches
its registers by the latest mean arrival of the clock. The 15 trees are then
padded again on their own (42 pads), so no regional root moves. Twelve gates
moved, from 1.40 to 1.46 ns to between 1.57 and 2.37 ns. Three gates of
lane 1 found no later net and stay in their group. In this run each ring SRAM
took a buffer of its own from the net of the regional tree that came nearest
to 0.45 ns ahead of its read registers (leads of 0.35 to 0.52 ns).

The path classes at the slow corner with global-route parasitics, against the
first trial:

.. list-table::
   :header-rows: 1

   * - Class
     - First trial (ns)
     - With the tree changes (ns)
   * - Clock gate enable
     - -0.141
     - +0.440
   * - SRAM read data
     - +0.039
     - +0.522
   * - Lane model and control
     - +0.255
     - +0.472
   * - Lag correlator
     - +0.295
     - +0.421
   * - Lane fetch
     - +0.306
     - +0.441
   * - Bounded crossings (the alive toggles at 1.0 ns)
     - +1.059 (at 6.25 ns)
     - +0.191
   * - Core reset recovery
     - +0.982
     - +0.751
   * - SRAM address and enable
     - +1.149
     - +1.196

At the fast corner, gating hold (a class of its own, row S3) kept +0.540 ns,
at ``g_lane[1].u_lane.g_pending_gate[2]``, and read-data hold +1.592 ns. The
worst hold end was +0.100 ns, a scan data input. 323 global-route cells were
over their adjusted capacity, against 380 in the first trial.

The worst read path took 5.56 ns from ``B_CLK`` to ``B_DOUT[1]`` of
``g_ring[3].u_bank_b`` with the derate and kept +0.522 ns. Against the worst
clock-to-output of 5.85 ns (row S2) it keeps +0.232 ns. By the plan's rule the
one-cycle read stands, and the two-cycle read is not built.

Macros inside the spread
------------------------

The same scripts taken through detailed routing gave a layout that passed
every check of the sign-off command (30 of 31, with ``record`` failing only
because the figures of 2.1 stood in ``runs/signoff.csv``), but the own
clock check failed at the slow corner:

.. code-block:: text

   clock corners: FAIL clk_core has a skew of 0.819 ns, beyond 0.6 ns
   clk_core     5032     10   2.133   2.952   0.819   1.022   0.957    3.5/0.6

The earliest sink was a ring macro of the east arm, clocked 0.45 ns before
read registers that sit early in their region's tree. A lead taken from the
register tree lands each macro where its registers happen to be, and the plan
counts the macros as sinks of the spread. The read registers of each ring are
now delayed to the latest register arrival of the clock by buffers of drive 8
above their leaves, and the macro is fed from the latest net above those
leaves that leads by at least 0.40 ns, with a pad of drive 4 at its pin where
it would lead by more than 0.45 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Read registers delayed to
     - Lead sought
     - ``clk_core`` spread at slow, macros counted
     - Leads, at the slow corner
   * - Macro fed 0.45 ns ahead of its registers
     - not delayed
     - 0.45 ns
     - 0.819 ns
     - 0.35 to 0.52 ns (after the tree)
   * - First delay
     - latest tree's mean less 0.06 ns
     - nearest to 0.45 ns
     - 0.735 ns
     - 0.46 to 0.55 ns (after the tree)
   * - Second delay
     - latest register less 0.09 ns
     - 0.40 ns, pad above 0.50 ns
     - 0.610 ns
     - 0.42 to 0.47 ns (after the tree)
   * - Final
     - latest register less 0.04 ns
     - 0.40 ns, pad above 0.45 ns
     - 0.510 ns
     - 0.320 to 0.445 ns (final layout)

Seven buffers delay the read registers and six macros take a pad. The
smallest lead is 0.320 ns, at ``g_ring[3].u_bank_b``, and five of the eight
macros lead by less than the 0.40 ns sought. They are among the six that took
a pad, which delays the pin by about 0.11 ns where the rule only trims leads
over 0.45 ns. The estimate after the tree gave the same leads within 0.02 ns.
The message of commit ``d2f8401`` gives 0.336 ns as the smallest, from a
cut-off listing. The clock
check holds each lead to 0.30 to 0.50 ns: the read keeps a positive slack at
the worst clock-to-output above 0.165 ns of lead (6.25 - 5.85 - 0.225 - 0.34 +
0.165 = 0), and a lead of 0.50 ns leaves 0.1 ns of the 0.6 ns spread for the
registers. On the final layout the sign-off timing gave the read +0.402 ns
and the SRAM address and enable +0.343 ns at the slow corner.

Not run
-------

The three gates of lane 1 that stay in their group were not moved by other
means, because their enables keep more than 0.31 ns. The delay of the read
registers was judged on the final layout only, not at global route.
