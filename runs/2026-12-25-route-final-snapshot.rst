Scan chains, routing and the final database
===========================================

These runs used ``FLOW_VARIANT=backend`` on a frozen copy of the RTL taken at commit ``0037294``,
before the random-start and capture-start changes, with ``NUM_LANES=3`` and 8 threads.

This run took the frozen RTL with ``NUM_LANES=3`` from synthesis through the scan chains, the
clock trees of the previous record, global and detailed routing, fill and the final report to
the GDS, in ``FLOW_VARIANT=backend`` on 8 cores. A second run from synthesis gave the same
figures to the last digit.

Scan chains
-----------

After the first global placement the 5,864 scan flops were stitched into eight chains by
location, each on one clock, with the synchronizers' first stages at the head of their chain::

    scan check: chain 0 on clk_core, 997 flops
    scan check: chain 4 on clk_core, 998 flops
    scan check: chain 5 on hclk, 550 flops
    scan check: chain 6 on clk_smp_a, 164 flops
    scan check: chain 7 on clk_smp_b, 164 flops
    scan check: scan_en reaches 5864 flops, at most 8 loads a net

In shift mode the constraints time ``scan_in[k]`` and ``scan_out[k]`` on the chain's own clock,
for all eight chains. Repair later rebuilt parts of the scan enable tree with inverter pairs and
smaller buffers, because the functional constraints hold ``scan_en`` constant. The tree still
meets every slew and fanout limit, but its delay is about 5.4 ns at the slow corner.

Routing
-------

Global routing with the adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 left 219
gcell edges over the adjusted capacity by 277 tracks in all, and none over the real capacity.
The tightest area, (1612.8, 360.0) to (1641.6, 388.8) um, was at 96% of what detailed routing
can fill. Signal usage was 25% of Metal2, 23% of Metal3, 18% of Metal4 and 15% of Metal5, for
3.06 m of wire.

The tightest area is the column of the A arbiter beside the A banks. Detailed routing went from
293 violations to none in five passes, and antenna repair after it cleared 101 antenna
violations with 8 diodes. Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Setup WNS clk_core (slow)
     - Worst hold (fast)
     - Cells
     - Cell area
   * - Placement
     - 11 s
     - +0.43 ns
     - -0.22 ns (clk_smp_b)
     - 40,226
     - 687,111 um2
   * - Clock trees and repair
     - 24 s
     - +0.97 ns
     - +0.10 ns
     - 42,242
     - 717,087 um2
   * - Global routing and repair
     - 7 s
     - +0.98 ns
     - +0.10 ns
     - 43,688
     - 728,777 um2
   * - Detailed routing, fill, final report, GDS
     - 23 s
     - +0.99 ns
     - +0.07 ns (clk_smp_a)
     - 43,693
     - 728,805 um2

No clock fails setup or hold at the end, with extracted parasitics. The setup slack by clock is
+0.99 ns (clk_core), +0.78 ns (hclk), +8.04 ns (clk_smp_a) and +7.91 ns (clk_smp_b). The worst
clk_core paths run inside the lanes, from ``phase_rate`` to ``phase`` and from ``quant_a_3`` to
the ``half_re`` and ``half_im`` accumulators, at about +1.0 ns. Cell counts leave out the
377,182 fill cells and the ten SRAMs (962,666 um2). The static drop is 0.29% on VDD and 0.27% on
VSS with the flow's own feed.

What sign-off said
------------------

The first sign-off run on this layout could not read the final netlist, because the clock balance
buffers, the SRAM leaf buffers and the gate feed buffers had the names of the nets that they
drive::

    ERROR: Cannot add cell `\clk_core_east_pad1' because a signal with the same name was already created

The parasitics check failed on the same 55 nets. The buffers now carry a ``_buffer`` part in
their names, and the layout was built again from the clock trees with the same figures.

Sign-off then passed placement, macros, grid, routing, antenna, electrical, clocks, parasitics,
corners, sdc, constrained, exceptions, size and equiv.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - func
     - shift
   * - Setup slack, slow corner
     - +0.977 ns
     - -13.242 ns
   * - Hold slack, fast corner
     - +0.055 ns
     - +0.090 ns
   * - Clock latency, skew, slew (typical)
     - 2.80 ns, 0.229 ns, 80 ps
     - the same trees

Slack passed in the functional mode and failed in shift mode, where every scan flop misses setup
from ``scan_en`` by up to 13.2 ns. The path is bounded by the crossing limit of 7.5 ns, because
``scan_en`` has an input delay of 12 ns on each of the four clocks and the crossing exceptions
then apply to it from the other three. No layout can meet that, so the shift constraints need a
change.

Three logic checks fail for reasons outside the layout. The rtl check finds 2,580 of 5,738
registers whose next state differs from the RTL, 1,154 registers of the RTL without a partner
(``g_lane[*].u_lane.sum_im``) and 18 of the netlist without one
(``g_lane[*].u_lane.u_fetch_*.outstanding``), while equiv proves the final netlist equal to the
synthesized one and the equivalence checker proves it equal to the RTL. The crossings check fails because the
configuration lists no ``[[crossing]]`` yet, and structure fails on ``htrans[0]``, which the AHB
slave does not read.

The kit's DRC deck passed on the GDS in 459 s, with the SRAMs as black boxes. Its extra rules
and the density rules were left out (``extra_rules = false``, as the configuration allows above
10,000 cells), so they are still unchecked. LVS passed in 428 s, also with the SRAMs as black
boxes. Power and ir were not run.
