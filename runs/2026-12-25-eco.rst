Post-route ECO stage
====================

The flow now has a scripted ECO stage on the routed database
(``flow/eco.tcl``, the hook ahead of the final report, so that ``make final``
runs it). It extracts the routed wires with the kit's nominal rules, spreads
them to the slow and fast corners as ``flow/corner_rc.tcl`` does for the clock
check, and reads the worst setup and hold slack over both corners in the func
mode. Below its margins (setup 0 ns, hold 0.02 ns) it takes out the fill cells,
repairs setup and then hold with the extracted wires, legalizes, unroutes every
net on a new, resized or moved cell, routes them again incrementally and puts
the fill back. The final report then writes the database, the DEF and the
netlist before its own extraction, and the GDS is merged from that DEF. Its
report is ``reports/.../6_eco.rpt``.

Clean database
--------------

On the layout of commit ``c4e7561`` (the closure layout, built with 4 and 8
threads to the same DEF and netlist) the stage found nothing to repair and left
the database unchanged::

   routed database: worst setup 0.723 ns, worst hold 0.032 ns over the slow and fast corners
   nothing to repair against margins of 0.000 ns (setup) and 0.020 ns (hold), database unchanged

The worst setup endpoint is ``hresp`` (``hclk``, 0.72 ns) and the worst
``clk_core`` one a rotator register (0.89 ns). The worst hold endpoint is a
dump buffer's write data pin at the fast corner (0.03 ns). These slacks are
below sign-off's (0.916 ns and 0.039 ns on the same layout), because the
stage also spreads resistance by 17% at the slow corner, where sign-off spreads
capacitance alone.

Forced repair
-------------

To see the repair path work, the stage ran once in a scratch variant on the
earlier layout of commit ``71e003a`` with margins of 1.0 ns (setup) and 0.06 ns
(hold), which that layout does not meet::

   eco: routed database: worst setup 0.743 ns, worst hold 0.044 ns over the slow and fast corners
   eco: repair changed 571 cells and removed 0, 1037 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: after the ECO: worst setup 0.749 ns, worst hold 0.104 ns

============================== ============ ============
Figure (slow and fast)         Before       After
============================== ============ ============
Worst setup slack              0.743 ns     0.749 ns
Worst hold slack               0.044 ns     0.104 ns
Cells changed or added         -            571
Nets routed again              -            1,037
Router violations              0            0
============================== ============ ============

Setup could not reach a margin of 1 ns, since the binding path (``hresp``
behind a combinational decode) has no cell left to size, and hold repair put
delay cells on the short paths. The incremental route ended with no violation
after one pass, and the router inserted 4 antenna jumpers. That database was
only used to try the stage and was not signed off.

Not checked: the stage repairs the func mode only, since the flow carries one
set of constraints. The shift mode is judged by sign-off, which read 2.11 ns
of setup slack at slow and 0.10 ns of hold slack at fast on the closure
layout.
