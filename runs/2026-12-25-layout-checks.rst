Own layout checks and the notch
===============================

``make layout-checks`` runs the scan chain and clock tree checks, the clock
check at every corner and mode (``flow/check_clock_corners.tcl``, one session
each, with the mode's constraints read after the tree and the flow's extracted
parasitics) and the GDS check (``flow/check_gds.py``: nothing on TopMetal2,
nothing in the notch, no cell in its keep-out, utilization on the L).
``make scan-sim`` and ``make xprop-sim`` run the scan shift simulation through
every chain of the final netlist and the four-state reset simulation of the
RTL and the netlist. ``make signoff`` runs all of them.

First runs
----------

On the layout of the first whole sign-off run three of these failed:

::

   gds check: FAIL Metal4 (50/0) has 12 shapes and 0 labels in the notch, 76.975 um2 within (1442.88,888.3;1443.94,1386.1), up to 1.060 um past its edge
   xprop: netlist: FAIL scan_out[4] unknown in 5240 of 5240 samples

* The routing blockage over the notch started 1 um inside its edge, to keep
  the pins there at their spacing, and the router ran Metal4 wires in that
  strip, where the block in the notch would meet them. The blockage now
  starts at the edge on every layer, and the notch pins stand 0.3 um back from
  it. A first attempt with the pins at the edge and the blockage at the edge
  left 36 shorts between pins and blockage; one with the blockage 0.3 um in
  left a Metal3 line end 0.085 um inside.
* Chain 4 ended on an SRAM read-data register, which takes the macro's output
  every cycle and so drives ``scan_out[4]`` with a value that is unknown until
  the first read after reset. The stitching now puts those registers at the
  head of their chains, as it does with the synchronizers' first stages.
* Once rebuilt, the clock check at typical found the output of lane 2's clock
  gate at 151 ps against 150: the gate has drive 1 and the gated tree's root
  buffer had drive 16. The roots are now of drive 8.

Results on commit ``71e003a``
-----------------------------

All checks passed, and the router left no violation. Clock figures in func
mode (shift gave the same), with the SRAM clock pins counted among the sinks:

========== ====== ====== ============== ========= ====== ====== ====================
Clock      Sinks  SRAMs  Slow arrival   Slow skew Typ    Fast   Worst slew slow/typ/fast
========== ====== ====== ============== ========= ====== ====== ====================
clk_core   5,028  10     2.587-3.010 ns 0.423 ns  0.279  0.181  155 / 101 / 67 ps
hclk       552    2      1.595-1.928 ns 0.333 ns  0.214  0.147  115 / 77 / 52 ps
clk_smp_a  168    4      1.867-2.220 ns 0.353 ns  0.220  0.145  165 / 111 / 75 ps
clk_smp_b  168    4      1.962-2.318 ns 0.356 ns  0.228  0.151  105 / 71 / 48 ps
========== ====== ====== ============== ========= ====== ====== ====================

Targets at slow: insertion 3.5 ns (clk_core, clk_smp) and 2.7 ns (hclk), skew
0.6 ns (clk_core, hclk) and 0.5 ns (clk_smp), slew 150 ps at typical on every
tree pin.

::

   gds check: 0 shapes on TopMetal2
   gds check: 0 shapes and labels in the notch
   gds check: 0 cells in the keep-out of 18338 um2
   gds check:   utilization         54.7 %
   SCAN PASS
   xprop: netlist: 121 transfers, 5240 samples of the control outputs, 0 unknown, 0 register faults
   XPROP PASS

The scan simulation shifted a pattern through chains of 1,003, 1,004,
1,003, 1,004, 1,004 (``clk_core``), 550 (``hclk``), 164 (``clk_smp_a``) and
164 (``clk_smp_b``) flops at once and found each after exactly its length.

Each check failed once on a bad input in a scratch copy: the clock check on
a missing database, an unknown corner, 1 ns of added source latency, a 100 ps
clock-path limit and an added 0.3 pF on an SRAM leaf; the GDS check on a
TopMetal2 box, a Metal1 box in the notch, a buffer in the keep-out and a
missing file; the scan simulation on a flop whose SCE was tied low, a cut SCD
and wrong chain lengths; the reset simulation on an ``IRQ_STATUS`` register
without reset.

Not checked: the clock figures use the flow's nominal extraction at every
corner, not sign-off's minimum and maximum RC, and the skew is the spread of
late arrivals without pessimism removal. The scan simulation has no delays and
checks no capture cycle.
