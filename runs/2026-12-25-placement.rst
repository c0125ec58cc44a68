First placement on the L floorplan
==================================

Synthesis, floorplan and placement at ``NUM_LANES = 3`` on commit
``f30a0d3`` (``make ci-flow``, then ``make timing``, 4 threads). The
outline was sized from this synthesis for 52% on the L. The constraint checks
of both modes, the placement and supply checks and the floorplan check passed.

::

   floorplan check: utilization on the L 53.6 % of 3086556 um2
   floorplan check: 0 cells in the notch and its keep-out
   floorplan check: 155 pins checked
   floorplan check: 5896 scan flops
   floorplan check: passed

Slow corner, placement parasitics, 5% derates and setup uncertainty, ideal
clocks:

========== ======== ======= =========
Clock      WNS (ns) TNS     Failing
========== ======== ======= =========
clk_core   +0.43    0       0
hclk       +0.98    0       0
clk_smp_a  +7.49    0       0
clk_smp_b  +7.24    0       0
========== ======== ======= =========

The worst core paths end in the lanes' phase and delay accumulators and in the
SRAM read-data registers of the arbiters. The clock trees and hold repair are
not built at this stage, so hold at the fast corner is not yet judged: the
SRAM write-data inputs showed about -0.2 ns before the tree, which the hold
margin of 0.1 ns is meant to repair after it.
