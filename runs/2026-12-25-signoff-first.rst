First whole sign-off run
========================

``make final backend-checks`` rebuilt the block from the RTL of commit
``52f20ce`` to the routed database and the GDS in 1 minute 46 seconds on 8
threads, and ``signoff run -j 10 signoff/traunsee_cor.toml --out
build/signoff/full`` judged it in 13 minutes. It was the first run of every
check in both modes (func, shift) at the slow, typical and fast corners, with
parasitics extracted by the sign-off command.

::

   PASS  slack        36 of 36 items passed, 170 s
   PASS  clocks       28 of 28 items passed, 358 s
   PASS  ir           2 of 2 items passed, 423 s
   FAIL  mutants      1 of 3 items passed, 638 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           fail pending/control: nothing fails under the pending row traunsee_cor:mutants:control: remove the row
   PASS  lvs          10 of 10 items passed, 644 s
   PASS  drc          3 of 3 items passed, 748 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 763 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL traunsee_cor (not signed off): 28 passed; failed: mutants, record

28 checks passed. Two did not:

* ``mutants``: the draw over all modules caught 25 of 30 against 26. Survivor
  10, the B capture's reset synchronizer stuck inactive, was caught only while
  the ``limits`` run ticked 2 us after the capture start, before that run was
  moved to 16 us. The bench now ticks a few microseconds after a capture
  restart of B and expects the lane at -1,920 samples to overrun, which that
  mutant prevents. The control draw caught 15 of 20 and met its bar, so the
  pending row was removed.
* ``record``: there was no ``runs/signoff.csv`` yet. It is written with
  ``--record`` on the run that follows these fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, slow / typical / fast (ns)
     - +0.986 / +1.516 / +1.824
     - +1.599 / +3.950 / +5.239
   * - Hold slack, slow / typical / fast (ns)
     - +0.192 / +0.089 / +0.029
     - +0.346 / +0.208 / +0.098
   * - clk_core latency at slow, skew (ns)
     - 2.855, 0.216
     - the same trees
   * - Clock-pin slew at typical
     - 81 ps
     - 

Other figures: 725,718 um2 of cells in 43,152 placed cells (32,969 logic
cells), 962,666 um2 of SRAMs, 2.28 m of signal wire on Metal2 to Metal5 and
none above, 0 router and 0 DRC violations, 63.3 mW at the typical corner in
the ``workload`` run, and a static drop of 0.10% (1.2 mV) with the supplies
fed over the block's TopMetal1 pins. Line and branch coverage were 98.2% and
96.9%.

Not checked in this run: the kit's extra DRC rules and density (left out by
``decks.extra_rules = false``, as the configuration allows above 10,000
cells), the inside of the SRAMs (black boxes in DRC and LVS), and the drop
with the chip grid's real feed points, which the block does not know.
