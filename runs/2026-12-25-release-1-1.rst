Release 1.1: functional ECO of the AHB slave at reset
=====================================================

Release 1.1 changes how the AHB slave answers around a reset (*Traunsee-COR
interface*, section *The AHB slave at a reset*). Release 1.0 held
``hreadyout`` low while the slave was in reset and for two ``hclk`` edges after
``por_n`` rose. In 1.1 ``hreadyout`` stays high outside the two cycles of an
ERROR, and a transfer presented while the slave is in reset gets ERROR with no
effect. The change was made as a functional ECO on the routed database of 1.0,
whose RTL, bench, flow scripts and sign-off configuration stay as they are.

The change
----------

``eco/rtl.patch`` changes ``cor_ahb_slave`` alone. The three flops that hold
the response (``error_first``, ``error_second`` and ``data_write_integ_len``)
lose their asynchronous reset, ``error_first`` also takes any access sampled
while the slave's synchronized reset is low, ``data_write_integ_len`` is gated
by that reset, and ``hreadyout`` no longer depends on it. An assertion checks
that an access in reset gets ERROR. ``eco/tb.patch`` adds the bench checks of
the new behaviour to the frozen bench (record *Bench checks for the AHB slave
at a reset*). ``make eco-source`` applies both to a copy in
``build/eco/source``.

A first form of the change answered a transfer in the two edges after
``por_n`` rose with OKAY and no effect, and a second one forced ``hreadyout``
from ``por_n`` itself. The review turned down the first (rows E2 and E3 of
*Traunsee-COR design review*). The second met neither the 7.5 ns bound on
``por_n`` nor the 8 ns output budget on the path from ``por_n`` to
``hreadyout`` (flow report -1.51 ns in func and -5.51 ns in shift mode), so it
was dropped before layout.

How the ECO is built
--------------------

``make eco`` first rebuilds the 1.0 database from the committed files, which
gives the released DEF again (MD5 ``eef98b7f74727cdbff41a7e0b4726b7f``). It
then runs these steps in the flow variant ``eco``:

#. Synthesis of the patched copy with the release's own script.
#. Dumps of the patched netlist and of the released database (cells, pins,
   ports).
#. ``flow/eco_cones.py`` compares every register input, macro input and output
   of the patched netlist with the layout, on 3,072 random patterns in three
   families (uniform, sparse and dense bits). Where the patterns agree but the
   structure differs, the SAT solver proves the two cones equal for the
   outputs, the macro pins and the registers of the changed module
   (``u_ahb``). For each endpoint that differs it builds the new cone from the
   leaves up. A net that the layout already has, by structure or by a
   function that the solver proves equal, is reused, and each constant gets a
   tie cell of its own. Cells that then drive nothing are swept.
#. ``flow/eco_functional.tcl`` applies the edits to the released database,
   puts each new cell at the mean of the cells on its nets, clears the fill
   cells within 8 um and two rows of it, legalizes the new cells with every
   other cell locked, routes the touched nets again incrementally, checks
   antennas, fills and connects the supplies.
#. ``flow/eco_shift.tcl`` times the result in shift mode on the extracted
   wires at the slow and fast corners and repairs it if needed, as
   ``flow/eco.tcl`` does in func mode. The flow's final report then runs
   ``flow/eco.tcl`` in func mode and writes the database, DEF, netlist, SPEF
   and GDS.

For the shift-mode stage ``flow/eco.tcl`` takes the name of its reports and
parasitics from ``ECO_NAME``, whose default keeps the release's own names. The
1.0 database rebuilt with the changed script gave the released DEF again, as
above.

The patched synthesis differs from 1.0's in structure far beyond the AHB
slave, because the mapping is global: a plain structural comparison of the
two syntheses called 5,268 endpoints changed. Random patterns alone missed a
difference that needs a valid register address (``error_first``'s next
state), which the edit step caught when the new cone mapped onto the old net.
The solver now decides every endpoint in scope, and a net found by its
patterns is taken only once the solver has proved it equal.

Goals, set before the run
-------------------------

The patch takes the reset off three registers (a tie cell each on their reset
pins), adds a term to two next-state cones and takes one off ``hreadyout``.
With a few gates a cone, the goals in ``signoff/traunsee_cor_eco.toml`` were
set before the layout run at ``cells_added`` at most 20, ``cells_removed`` at
most 8, ``cells_moved`` 0 and ``nets_rerouted`` at most 60.

What changed
------------

Of 20,813 endpoints, 6 differ: ``hreadyout``, the next state and reset of
``data_write_integ_len`` and ``error_first``, and the reset of
``error_second``. 2,120 others were proved equal by the solver. Sixteen nets
of the new cones were found in the layout (7 by structure, 9 by a proved
function), so 13 cells were added:

=================== ===================== ========================
Cell                Master                Place (um)
=================== ===================== ========================
``eco_cell_0``      ``sg13g2_nand2b_1``   903.36, 215.46
``eco_cell_1``      ``sg13g2_inv_1``      901.92, 215.46
``eco_cell_2``      ``sg13g2_inv_1``      921.12, 136.08
``eco_cell_3``      ``sg13g2_buf_2``      922.56, 136.08
``eco_cell_4``      ``sg13g2_nor4_1``     896.16, 15.12
``eco_cell_5``      ``sg13g2_nand4_1``    933.60, 120.96
``eco_cell_6``      ``sg13g2_a21oi_1``    944.64, 173.88
``eco_cell_7``      ``sg13g2_and4_1``     949.92, 204.12
``eco_cell_8``      ``sg13g2_and3_2``     1013.76, 173.88
``eco_cell_9``      ``sg13g2_tiehi``      1003.20, 162.54
``eco_cell_10``     ``sg13g2_a21oi_1``    972.96, 151.20
``eco_cell_11``     ``sg13g2_tiehi``      1001.28, 162.54
``eco_cell_12``     ``sg13g2_tiehi``      1295.52, 30.24
=================== ===================== ========================

Four cells of the old cones were removed (``_29216_``, ``_57323_``,
``_57483_`` and the repair inverter ``rebuffer3379``), six pins were
reconnected and no start cell moved. The ECO script routed 39 nets again;
sign-off counts 42 nets whose wires changed. 527 fill cells were cleared
beside the new cells and 507 put back. Neither mode needed a timing repair::

   eco: netlist edits: 13 cells added, 4 removed
   eco: start cells moved: 0
   eco: antenna violations after routing: 0
   eco (shift): routed database: worst setup 2.110 ns, worst hold 0.097 ns over the slow and fast corners
   eco (func):  routed database: worst setup 0.668 ns, worst hold 0.032 ns over the slow and fast corners
   nothing to repair against margins of 0.000 ns (setup) and 0.020 ns (hold), database unchanged

A second build from a clean checkout gave the same ECO DEF (MD5
``189f4ee80074d3b7815ccaeb9d832c0e``).

Sign-off
--------

``make signoff`` from a clean checkout of commit ``68c7d89`` (40 minutes with
8 threads) rebuilt both layouts, ran every own check on both and then both
sign-off runs. Release 1.0 gave ``SIGNOFF PASS`` (30 passed). The ECO
configuration passed every check but ``record``, because
``runs/signoff.csv`` had no row for it yet::

   PASS  frozen       7 of 7 items passed, 170 s
   PASS  bench        18 of 18 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for traunsee_cor_eco: run once with --record, and commit it

The row was recorded from a whole run on the same build and committed. The
repeat of ``make signoff`` and the ``--release`` run of the ECO configuration
on the final commit are in the section *Final runs*.

``frozen`` compared the ECO layout with the released DEF: ports, pin shapes,
pin order, outline and clock tree unchanged, and placement changed only by
the four removed cells that ``frozen.except`` lists. Its figures were
``cells_added=13 cells_removed=4 cells_resized=0 cells_moved=0
nets_rerouted=42``, inside the goals.

Before and after
----------------

Both columns are from the same clean build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, slow, func / shift (ns)
     - +0.916 / +2.114
     - +0.861 / +2.114
   * - Hold slack, fast, func / shift (ns)
     - +0.039 / +0.103
     - +0.039 / +0.103
   * - Synthesized cells, logic cells
     - 34,336, 32,969
     - 34,270, 32,701 (the patched synthesis; the layout keeps 1.0's netlist)
   * - Cells after layout, cell area
     - 43,479, 0.7285 mm2
     - 43,488, 0.7286 mm2
   * - Wire length
     - 2,301,661 um
     - 2,302,985 um
   * - Power, workload, typical
     - 62.93 mW
     - 62.91 mW
   * - IR drop, VDD
     - 0.107%
     - 0.107%
   * - ``clk_core`` insertion and skew, slow (own check)
     - 3.014, 0.370 ns
     - 3.014, 0.370 ns
   * - Worst clock-tree slew, every corner and mode (own check)
     - 132 ps
     - 132 ps
   * - Mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20
   * - Line and branch coverage
     - 98.65% / 97.57%
     - 98.65% / 97.57%
   * - Bench figures: ``loss_flag``, ``stop_ack``, ``ahb_stopped`` (worst)
     - 17, 7, 3
     - 18, 7, 3
   * - Own equivalence with the RTL of its release
     - 3,125 of 3,125
     - 3,125 of 3,125
   * - Views against the flat block, every mode and corner
     - within 12 ps
     - within 10 ps

Worst paths of release 1.1
--------------------------

From sign-off's slack check:

=========== ============ ================================================================== ========
Corner      Check        Path                                                               Slack
=========== ============ ================================================================== ========
slow        output setup ``hwdata[9]`` to ``hresp`` (the ``INTEG_LEN`` range check)         +0.861
slow        setup        ``u_dump.record_word[1]`` to ``u_dump.capture_data[24]``           +0.936
slow        recovery     ``u_clock_reset.region_ready[0]`` to a lane 0 fetch buffer flop    +1.651
slow        output hold  ``hwdata[20]`` to ``hreadyout``                                    +0.670
fast        hold         ``u_dump.wr_data[5]`` to dump buffer 1's ``A_DIN[5]``              +0.039
fast        removal      ``u_clock_reset.u_core_reset.stage2`` to ``region_ready[1]``       +0.136
fast        shift hold   ``u_capture_b.wr_data[17]`` to ``u_capture_b.data_pin[1]`` (scan)  +0.103
=========== ============ ================================================================== ========

The worst func setup path is the same range check as in 1.0. It lost 55 ps,
because the new cone that drives ``hreadyout`` shares the range check with
``hresp``. Everything else is unchanged to the picosecond.

Own checks on the ECO layout
----------------------------

``make eco-checks`` ran the release's own checks on the ECO layout, all
passing: scan chains and scan enable (8 chains, 5,896 flops), clock trees at
every corner and mode, the GDS check (nothing on TopMetal2 or in the notch,
54.6% on the L), the hand-off views in both modes at every corner, the
equivalence of the ECO netlist with the patched RTL (3,125 of 3,125 compare
points), the scan shift simulation, the four-state reset simulation of the
patched RTL and the ECO netlist, the restart simulation of the patched RTL and
the reset-net proof on the patched RTL. Restart simulation, seed 1::

   clock          restarts  longest resume  words checked      lost  duplicated  corrupted
   clk_smp_a            50       12 cycles         572407         0           0          0
   clk_smp_b            50       12 cycles         572431         0           0          0
   clk_core             50        5 cycles        2946007         0           0          0
   hclk (dump)           -               -          39336         0           0          0

The same simulation first failed on the patched RTL: its first status read
came one edge after ``por_n`` rose and got the new ERROR. The restart bench now
waits three ``hclk`` edges, as the interface asks, and passes on both
releases. The equivalence check of the released netlist against the patched
RTL fails as it must (``the designs differ at hreadyout``).

The layout
----------

``doc/images/layout.png`` (``make picture FLOW_VARIANT=eco``) shows the ECO
layout. At this scale it cannot be told from 1.0's
(``doc/images/layout_1_0.png``). The new cells lie in the south of the elbow,
between x = 896 um and 1,296 um and below y = 216 um, beside the AHB slave's
registers.

Not checked
-----------

The bench does not place a transfer on an edge shortly after ``por_n`` falls,
where the specification allows OKAY, nor a ``por_n`` rising outside 2 ns to
12 ns after an edge. The timing of the new cells' reset-free flops at power-up
is not simulated with delays. Registers outside ``u_ahb`` were compared on
random patterns only by the edit step and proved by the equivalence check of
the finished layout. The ECO places no new register, so adding one (with its
scan stitching) is not supported by the script. Density, the SRAMs' insides
and the chip grid's feed points stay unchecked, as in 1.0.

Final runs
----------

After the row was committed, ``make signoff`` ran again from a clean checkout
of commit ``fcf2595`` (35 minutes with 8 threads). It rebuilt the same two
DEFs (MD5 ``eef98b7f...`` for 1.0 and ``189f4ee8...`` for 1.1), every own
check passed on both layouts, and both sign-off runs passed with the figures
above::

   SIGNOFF PASS traunsee_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS traunsee_cor_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/traunsee_cor_eco.toml --release`` on the same build then
passed with nothing open (19 minutes 44 seconds)::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS traunsee_cor_eco: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules were run on the ECO layout of the same clean build
of ``68c7d89`` (the same DEF) in a copy of the configuration with
``extra_rules = true`` and ``--only drc``, each part flat on one core, as for
1.0. All six parts finished without a marker, and the main deck passed with
them (``PASS drc``)::

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5489.9 seconds

============ =========== ==========
Part         Runtime     Markers
============ =========== ==========
extra0       61 min      0
extra1       11 min      0
extra2       8 min       0
extra3       8 min       0
extra4       92 min      0
extra5       4 min       0
============ =========== ==========
