Release 2.0: fine clock gating
==============================

Release 2.0 is a power respin of release 1.1 with the same function at the
ports and the same outline, pins and pin order. It gates the clocks of 31
register banks (2,446 of 5,896 registers) with 80 clock gates, beside the
three lane gates of 1.1, and is laid out afresh with gated clock trees of its
own. The gating plan is section *Clock gating* of *Traunsee-COR design plan*,
and its review is section *Clock gating (release 2.0)* of *Traunsee-COR design
review*.

The change
----------

The RTL of release 1.1 is the folded ECO of 1.1 (``eco/rtl.patch`` in
``rtl/``, ``eco/tb.patch`` in ``tb/``, commit ``7c8b75c``), and the bench is
the locked one. The gating changes ``cor_lane``, ``cor_lane_fetch``,
``cor_read_xbar``, ``cor_dump``, ``cor_timebase``, ``cor_ahb_slave`` and the
top's port connections. Each gated bank drops its load condition from its
``always_ff`` and loads on a ``cor_clock_gate`` whose enable is that
condition, joined by the lane's clock enable where the bank sat behind a lane
gate and by the inverted regional reset. Toggles that cross to another clock
moved to blocks of their own on the ungated clock. The SRAM port enables are
unchanged, because every port is enabled only in the cycles that move a word
(record *Power breakdown of release 1.1 under the workload*).

Enables measured on the workload run of the new RTL (``tests/power/run.sh``,
share of the gate's clock edges with the enable high, whole run; the figures
below 0.2% come mostly from reset, which opens every bank gate):

.. list-table::
   :header-rows: 1

   * - Gates
     - Bank
     - Bits a gate
     - Enable
   * - 3 x 4
     - Pending model (``pending_delay``, ``_delay_rate``, ``_phase``, ``_phase_rate``)
     - 32
     - 0.13%
   * - 3 x 2
     - Active rates (``delay_rate``, ``phase_rate``)
     - 32
     - 0.13%
   * - 3 x 2
     - Header copies (``header_delay``, ``header_phase``)
     - 32
     - 0.15%
   * - 3
     - ``record_start``
     - 18
     - 0.15%
   * - 3
     - ``tick_index``
     - 18
     - 0.12%
   * - 3 x 8
     - Fetch buffer words A and B
     - 32
     - 5.75%
   * - 2 x 3
     - Crossbar ``word_data``
     - 32
     - 22.6%
   * - 1
     - Dump captured word
     - 46
     - 1.67%
   * - 1
     - Dump buffer write
     - 40
     - 1.67%
   * - 1
     - Dump integration start and sequence
     - 50
     - 0.14%
   * - 1
     - Dump ``short_last``
     - 18
     - 0.12%
   * - 4
     - Time base stamps, epoch stamp and reference
     - 18
     - 0.12 to 0.13%
   * - 12
     - AHB model words
     - 32
     - 0.17%
   * - 3 (of 1.1)
     - Lane gates
     - 712
     - 99.7%

Power before and after
----------------------

Both figures are sign-off's ``power_mw`` on the bench's workload run at the
typical corner, split by ``flow/power_breakdown.py``: release 1.1 from its
sign-off run (record *Power breakdown of release 1.1 under the workload*), 2.0
from the whole sign-off run of the 2.0 layout on the build of commit
``623732f`` (the layout of the clean run below is the same DEF). The goal of
at most 55.0 mW was set from the breakdown before the RTL changed, and the
estimate was 48.2 to 51.1 mW.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 2.0
   * - Clock tree, ``clk_core``, ungated
     - 6.196
     - 6.080
   * - Clock tree, ``clk_core``, behind a gate (1.1: the lane gates)
     - 9.450
     - 7.851
   * - Clock trees, ``hclk``, ``clk_smp_a``, ``clk_smp_b``
     - 1.632
     - 1.495
   * - Clock gates
     - 0.014
     - 0.190
   * - Registers, ``clk_core``, ungated
     - 9.579
     - 4.618
   * - Registers, ``clk_core``, behind a gate
     - 18.898
     - 14.606
   * - Registers, ``hclk``
     - 1.192
     - 0.386
   * - Registers, ``clk_smp_a`` and ``clk_smp_b``
     - 1.039
     - 1.042
   * - Combinational logic, buffers and inverters
     - 6.922
     - 6.677
   * - SRAM macros (ring banks and dump buffers)
     - 7.985
     - 7.985
   * - Total (``power_mw``)
     - 62.907
     - 50.929

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 2.0
   * - ``g_lane[0..2].u_lane``
     - 12.25, 12.84, 12.70
     - 9.42, 9.51, 9.88
   * - Ring banks (SRAMs)
     - 8.32
     - 8.24
   * - ``u_timebase``
     - 2.57
     - 2.24
   * - ``u_dump``
     - 2.46
     - 1.55
   * - ``u_arbiter_a``, ``u_arbiter_b``
     - 2.24, 2.40
     - 2.25, 2.70
   * - ``u_ahb``
     - 1.65
     - 0.75
   * - ``u_xbar_a``, ``u_xbar_b``
     - 1.17, 1.54
     - 0.64, 0.81
   * - ``u_capture_a``, ``u_capture_b``
     - 0.92, 1.17
     - 0.90, 1.14
   * - Dump buffers (SRAMs), ``u_clock_reset``, glue
     - 0.38, 0.30, 0.01
     - 0.51, 0.36, 0.01

The block draws 11.98 mW (19.0%) less. The registers give 10.06 mW of it and
the clock trees 1.85 mW, while the 80 new gates cost 0.18 mW. The lanes lose
a quarter of their power. The arbiters, whose registers are not gated, and the
dump buffers gain a little, because the new trees take other paths past them.
The SRAMs are unchanged, as the breakdown predicted.

The gated trees
---------------

Each bank gate is placed by the placer near its registers and the logic of its
enable. After placement the bank gates of each region hang on a gate tree
from the input of the region's last branch repeater, ``hclk`` splits at its pin
into a register tree and a gate tree, a buffer of drive 4 stands beside each
gate, and the gated trees are built first with clusters of up to 200 um. The
regional, lane and gated trees are then padded at their roots until each lies
within 0.12 ns of the latest of its clock (113 pad buffers). These runs
decided the structure, each on the gated RTL with the flow of its row and the
clock check of ``make clock-corners`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Gated trees
     - ``clk_core`` sinks (ns)
     - Skew (ns)
     - Worst clock slew (ps)
     - Result
   * - 1
     - on 60 um clusters, only the regional trees padded
     - 2.52 to 3.37 (gated trees at build)
     - 0.894
     - -
     - failed the 0.6 ns skew. Bank gates' registers lie up to 500 um apart
       (1,150 um for the dump's integration start), and their trees took up
       to 34 buffers and 1.4 ns below the gate
   * - 2
     - as 1, every gated tree padded on its own (24 rounds, 428 pads)
     - 2.880 to 3.408
     - 0.527
     - 151.5
     - failed the 150 ps slew at the north branch, padding not converged
   * - 3
     - built first with 200 um clusters, then padded (198 pads)
     - 2.658 to 3.162
     - 0.504
     - 146.5
     - passed, 3.5 ps of slew margin at the north gate feed buffer's input
   * - 4
     - as 3, gate feed buffers of drive 8 in place of 16
     - 2.765 to 3.068
     - 0.303
     - 140.7
     - passed. Sign-off failed ``frozen``: the die had shrunk with the
       smaller netlist and 153 pins had moved
   * - 5 (release)
     - as 4, on the die of release 1.1
     - 2.817 to 3.053
     - 0.236
     - 130.4
     - passed

Run 3 also gave the first power figure of a gated layout, 50.25 mW
(``--only power``), and run 4 50.20 mW in a whole sign-off run that failed
on ``frozen`` and ``mutants`` (25 of 30 before the lockstep bench was an extra
bench) and on ``record``.

.. list-table:: Clock trees at the slow corner, func mode (``make clock-corners``)
   :header-rows: 1

   * - Clock
     - Limit (insertion, skew)
     - Release 1.1
     - Release 2.0
   * - ``clk_core``
     - 3.5, 0.6 ns
     - 2.644 to 3.014, 0.370, 119 ps
     - 2.817 to 3.053, 0.236, 130 ps
   * - ``hclk``
     - 2.7, 0.6 ns
     - 1.598 to 1.944, 0.346, 131 ps
     - 1.683 to 2.093, 0.410, 117 ps
   * - ``clk_smp_a``
     - 3.5, 0.5 ns
     - 2.056 to 2.436, 0.380, 132 ps
     - 1.887 to 2.249, 0.363, 101 ps
   * - ``clk_smp_b``
     - 3.5, 0.5 ns
     - 2.442 to 2.801, 0.359, 109 ps
     - 2.209 to 2.564, 0.355, 106 ps

Every corner and mode passes (fast: ``clk_core`` 1.172 to 1.270 ns, worst
slew 54 ps). Shift mode gives the same trees.

Timing before and after
-----------------------

.. list-table:: Worst slack from sign-off (ns)
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 2.0
   * - Setup, func, slow
     - +0.861
     - +0.767
   * - Setup, shift, slow
     - +2.114
     - +1.586
   * - Hold, func, fast
     - +0.039
     - +0.027
   * - Hold, shift, fast
     - +0.103
     - +0.089
   * - Gating setup, slow (bank gates)
     - -
     - +1.003
   * - Gating hold, fast (bank gates)
     - -
     - +0.370
   * - Removal at the lane accumulators, fast
     - +0.305
     - +0.612

The worst paths of release 2.0 at the slow corner in func mode::

   setup         0.767  g_lane[1].u_lane.u_correlator.turn_1[0] -> rotated_re_2[7]/D
   output setup  0.882  hwdata[6] -> hresp
   output setup  0.893  hwdata[6] -> hreadyout
   setup         0.958  u_arbiter_b.pending_bank[1] -> g_ring[3].u_bank_b.u_macro/B_MEN
   setup         0.959  g_lane[2].u_lane.phase_rate[1] -> phase[31]/D
   setup         1.003  g_lane[2].u_lane.delay[1] -> g_pending_gate[1].u_gate.u_cell/GATE

The worst path moved from the hwdata-to-hresp range check of 1.1 to the
rotator of lane 1, which the new layout placed differently. The deepest
enable, the model copy, kept 1.003 ns at its gate against the plan's 0.7 to
0.9 ns, and the inverted reset in the bank gates' enables had 2.598 ns at
worst (the dump's integration-start gate). The worst hold is an SRAM address
pin at the fast corner, as in 1.1. The post-route repair in shift mode
(``flow/shift_repair.tcl``, new in this release) and in func mode found
nothing to repair (shift: +1.539 ns setup and +0.072 ns hold on the flow's
extraction; func: +0.656 and +0.024 ns).

Comparison of release 1.1 and 2.0
---------------------------------

* The locked bench (all 12 runs) passes on the RTL and on the synthesized and
  final netlists (sign-off ``bench`` and ``gatesim``).
* ``tests/lockstep`` runs the gated RTL and release 1.1 (the sources of commit
  ``7c8b75c``, renamed) side by side on one random stimulus and compares every
  output of the block at every edge: 3 seeds of 2 ms, about 75,000
  comparisons and 320 nonzero dump words each, no difference. Five planted
  enable faults were each caught (``tests/lockstep/plant.sh``).
* The restart simulation (50 stops of each clock on seeds 1 and 2) is clean
  on the gated RTL.
* A clock-gating-aware equivalence of the two syntheses was tried with the
  equivalence checker (``clock_gates: as_enables``, 1.1's netlist as the
  golden). With registers paired by name it reported exactly the 2,446 gated
  bits as different, every one on a frame in which the register is held in
  reset: the gated register loads during reset, because its enable holds the
  inverted reset, and the checker compares the data pins without the clear.
  With free registers and the clears taken at the edge it stopped without an
  answer after 8 minutes, because the crossbar's ``word_data`` really differs
  between the releases in the cycles without a word. So no sequential proof of
  the two RTLs stands; the bench, the lockstep runs and the restart
  simulation are the comparison, and what they leave unchecked is any
  difference that their stimulus does not reach (for example an enable that
  matters only at a soft reset meeting a dump hand-off).
* The final netlist is proved equal to the gated RTL: 3,365 of 3,365 compare
  points (``make equivalence-final``) and sign-off's ``equiv`` and ``rtl``.

Function checks
---------------

Coverage by the locked bench is 98.7% of lines and 97.7% of branches. The
mutants are caught at 27 of 30 (90%) and 16 of 20 (80%) with the lockstep
bench as an extra bench; the locked bench alone catches 25 of 30 (83.3%) and
15 of 20 (75%), and at a release only the design's own bench binds, so the
``--release`` run fails on ``mutants`` (below). The lockstep bench caught the
three survivors of the locked bench that change the function: bit 3 of
``u_timebase.epoch_stamp`` stuck at 1, the inverted round-robin choice and
the inverted pointer update of ``u_arbiter_b``. The survivors left:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no bench sees it
   * - ``u_xbar_a.word_data`` never reset
     - The lane reads ``word_data`` only with ``word_valid``, and the gate
       loads it during reset anyway.
   * - ``g_lane[1].u_lane.header_delay`` never reset
     - Its gate is open in reset and loads ``delay``, which is zero there, so
       the register is cleared at the first edge of the reset all the same.
   * - Write clock of ring bank A0 inverted
     - The write lands half a cycle later, long before a read of the word.
       Only timing would show it.
   * - ``u_dump.open_now`` stuck at 1 in the logic of ``written``
     - Unchanged logic of release 1.1; ``written`` clears at every open.
   * - ``u_capture_b.restart_count[2]`` stuck at 1
     - A restart count of four or more is never reached in a short run.
   * - ``ending_data`` taken in ``LANE_READY`` always
     - Unchanged logic of release 1.1.
   * - ``u_timebase.stamp_load[1]`` inverted
     - ``stamp_taken_b`` then loads in every cycle but those of the stamp,
       and the stamp bus is held stable until the next tick, so it holds
       the same value when it is read.

The sign-off's bounded proofs of the first two did not finish, so they count
as survivors, though no input can make them visible.

Release runs
------------

``make signoff NUM_CORES=8`` from a clean checkout of ``9c47e04`` beside the
lock took 26 minutes on a shared machine. It rebuilt release 1.1 from
``fcf2595`` (``make release-1.1``)::

   eef98b7f74727cdbff41a7e0b4726b7f  base/6_final.def
   189f4ee80074d3b7815ccaeb9d832c0e  eco/6_final.def
   release-1.1: releases 1.0 and 1.1 rebuilt from fcf2595 with their released DEFs

then built release 2.0, whose final DEF (MD5 ``e47f59d6...``) equals that of
the working build, passed every own check (scan chains, clock trees at every
corner and mode, the GDS check, scan shift, the four-state simulation of the
RTL and the final netlist, the restart simulation on seeds 1 and 2, the views
in both modes against the flat block, and equivalence, 3,365 of 3,365 compare
points), and ran the sign-off::

   PASS  frozen       4 of 4 items passed, 128 s
   PASS  power        6 of 6 items passed
   PASS  mutants      2 of 2 items passed, 922 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=50.929 period_ns=7.5 setup_slack_ns=0.76737 hold_slack_ns=0.026722 ...
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run``) in a clean clone of ``9c47e04`` with an empty ``HOME`` passed
all 18 steps in 18 minutes 50 seconds on the same shared machine, with the new
``lockstep`` and ``lockstep-plants`` steps and the lockstep bench in the
mutants of ``signoff-function`` (626 s of it).

The restart simulation on that build found no lost, duplicated or corrupted
word (seed 1: 572,407 and 572,431 sample words, 2,946,007 core words) and a
longest resume of 12 sample cycles and 5 core cycles.

``signoff run signoff/traunsee_cor.toml --release`` on the working build of
the same layout (35 minutes with 6 threads) passed every check but one::

   FAIL  mutants      1 of 2 items passed, 2057 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL traunsee_cor (not signed off): 30 passed; failed: mutants

At a release only the design's own bench counts, and the locked bench
catches 25 of the 30 mutants drawn from the gated RTL, against 26 (section
*Function checks*). The lockstep bench, which catches 27, is an extra bench and
does not count there. The bench is locked for this release, and the design is
not changed to move a mutant, so the miss stands.

The kit's extra DRC rules were run on the release layout of the working build
(the same DEF) in a copy of the configuration with ``extra_rules = true`` and
``--only drc``, each part flat on one core, as for 1.0 and 1.1. All six parts
finished without a marker, and the main deck passed with them (``PASS drc``,
95 minutes)::

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5558.54 seconds

============ =========== ==========
Part         Runtime     Markers
============ =========== ==========
extra0       60 min      0
extra1       10 min      0
extra2       7 min       0
extra3       8 min       0
extra4       93 min      0
extra5       4 min       0
============ =========== ==========

Not checked, or checked only in part
------------------------------------

* The ``--release`` run fails on ``mutants`` alone, as above. No bench was
  changed to hide it and no pending row stands for it, because the ordinary
  run passes the check with the extra bench.
* No sequential proof of release 2.0 against release 1.1 stands (section
  *Comparison of release 1.1 and 2.0*).
* The power figure is sign-off's, at the typical corner, from a zero-delay run
  without glitches, with the SRAMs at their Liberty power. The enables of the
  bank gates were measured on the RTL, not on the netlist.
* Density, the SRAMs' insides, the chip grid's feed points and the corner RC
  as a uniform spread of the nominal rules: as in release 1.1.
