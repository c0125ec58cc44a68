Release 1.0
===========

Release 1.0 was built from a clean checkout of commit ``42e323b`` as a new
user would build it: ``make signoff`` (the flow with 4 threads, the ECO stage,
the own checks, the views and their check, the restart simulation, then
``signoff run signoff/traunsee_cor.toml``), followed by ``signoff run
signoff/traunsee_cor.toml --release --out build/signoff/release``. ``make
signoff`` took 15 minutes 17 seconds. The outline goal on ``die_area_um2``
stood in the limits, and the lock compared equal. Its sign-off run ended
with::

   PASS  mutants      2 of 2 items passed, 389 s
   PASS  lvs          10 of 10 items passed, 586 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS traunsee_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 11 minutes and passed with nothing open::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   SIGNOFF PASS traunsee_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks on the same build all passed::

   scan check: passed
   clock corners: passed in func mode at the slow corner      (and at typ and fast, in both modes)
   gds check: passed
   equivalence: 3125 of 3125 compare points proved, 0 undecided, 0 differences
   lef pins: passed, every pin reaches its edge without crossing an obstruction
   views check: passed                                         (slow, typ and fast)
   SCAN PASS
   XPROP PASS
   RESTART PASS
   eco: nothing to repair against margins of 0.000 ns (setup) and 0.020 ns (hold), database unchanged

The layout is the one of the closure runs: the 4-thread and 8-thread builds
of commit ``c4e7561`` gave the same DEF and netlist, and the later commits
changed no input of the flow. The commits after ``42e323b`` change only
documents, records, the arbiter unit test and ``.ci/run``. The same two runs
from a clean checkout of commit ``e043774`` gave the same DEF, the same
figures and ``SIGNOFF PASS`` in both (15 minutes 6 seconds and 11 minutes
37 seconds).

Before and after
----------------

*Before* is the signed-off layout of commit ``71e003a``
(``runs/2026-12-25-signoff-pass.rst``), *after* the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``71e003a``)
     - Release (``42e323b``)
   * - Setup slack, slow, func / shift (ns)
     - +0.937 / +1.975
     - +0.916 / +2.114
   * - Hold slack, fast, func / shift (ns)
     - +0.049 / +0.102
     - +0.039 / +0.103
   * - Worst clock-tree slew at slow, own check on spread wires
     - 173 ps (``clk_smp_a``), limit at typical only
     - 132 ps, against 150 ps at every corner and mode
   * - ``clk_core`` insertion and skew at slow (ns)
     - 3.074 and 0.45 (spread wires)
     - 3.014 and 0.370
   * - Cells after layout, cell area
     - 43,381, 0.730 mm2
     - 43,479, 0.729 mm2
   * - Die area (goal 3,900,000 um2)
     - 3,881,491 um2
     - 3,881,491 um2
   * - Power, workload, typical
     - 63.9 mW
     - 62.9 mW
   * - Mutants caught, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 16 of 20
   * - Line and branch coverage
     - 98.2% / 96.9%
     - 98.6% / 97.6%
   * - Bench figures: ``loss_flag``, ``stop_ack``, ``ahb_stopped`` (worst)
     - 18, 8, 3
     - 17, 7, 3
   * - Restart simulation checks seen to fail
     - none planted
     - lost, duplicated, corrupted word and late resume
   * - Own equivalence, compare points proved
     - not counted
     - 3,125 of 3,125
   * - ECO stage
     - none
     - in ``make final``, no change needed

Worst paths
-----------

From sign-off's reports (``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt``):

=========== ============ ================================================================== ========
Corner      Check        Path                                                               Slack
=========== ============ ================================================================== ========
slow        output setup ``hwdata[9]`` to ``hresp`` (the ``INTEG_LEN`` range check)         +0.916
slow        setup        ``u_dump.record_word[1]`` to ``u_dump.capture_data[24]``           +0.936
slow        setup        ``quant_a_3[1]`` to ``half_re[0][21]`` in lane 2's correlator      +0.974
slow        recovery     ``u_clock_reset.region_ready[0]`` to a lane 0 fetch buffer flop    +1.651
fast        hold         ``u_dump.wr_data[5]`` to dump buffer 1's ``A_DIN[5]``              +0.039
fast        hold         ``u_arbiter_a.pending_row[3]`` to bank A0's ``B_ADDR[3]``          +0.059
fast        hold         ``u_capture_a.wr_data[6]`` to bank A1's ``A_DIN[6]``               +0.066
fast        removal      ``u_clock_reset.u_core_reset.stage2`` to ``region_ready[1]``       +0.136
=========== ============ ================================================================== ========

The recovery path to lane 0's fetch buffers runs through a chain of about
twenty repair buffers after the regional reset stage. It meets timing with
1.65 ns to spare, so it was left as it is.

Clock trees at slow, func mode (``make clock-corners``, in ns; Raw and CRPR as
defined in the record *Clock-path transition at the slow corner*):

========== ======= ======= ======= ======= ======= ==========
Clock      Min     Max     Skew    Raw     CRPR    Worst slew
========== ======= ======= ======= ======= ======= ==========
clk_core   2.644   3.014   0.370   0.622   0.551   119 ps
hclk       1.597   1.943   0.346   0.498   0.403   131 ps
clk_smp_a  2.056   2.436   0.380   0.576   0.496   132 ps
clk_smp_b  2.442   2.801   0.359   0.591   0.517   109 ps
========== ======= ======= ======= ======= ======= ==========

Restart simulation (seed 1; seed 2 gave the same verdict with 591,910 and
592,188 sample words and 3,060,160 core words)::

   clock          restarts  longest resume  words checked      lost  duplicated  corrupted
   clk_smp_a            50       12 cycles         578896         0           0          0
   clk_smp_b            50       12 cycles         578350         0           0          0
   clk_core             50        5 cycles        3000789         0           0          0
   hclk (dump)           -               -          39600         0           0          0
   lane requests checked in order: 3000798

The picture ``doc/images/layout_1_0.png`` (made by ``make picture``) is of
this layout.

Not checked
-----------

The kit's extra DRC rules are outside the sign-off configuration and were run
apart (``runs/2026-12-25-drc-extra.rst``). Density is not checked, since the
layout has fill cells but no metal fill. The SRAMs are black boxes in DRC and
LVS. The IR drop assumes ideal supplies at the block's TopMetal1 pins.
