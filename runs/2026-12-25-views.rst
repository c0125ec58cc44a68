Hand-off views
==============

``make views-check`` loads the hand-off views as a chip team would and
compares them with the flat block. ``flow/check_lef_pins.py`` walks every
signal pin of the abstract to its edge of the L. ``flow/check_views.tcl`` runs
once a corner, each part in a fresh session: the technology, SRAM and block
LEFs; that corner's Liberty view alone; the views' netlist with the views'
SPEF and each mode's SDC on the kit's libraries of the corner. It times every
port of the Liberty view inside a wrapper and the same port of the flat
netlist with zero port delays and no board driver, as the views were written,
and compares setup and hold at inputs and the late and early clock-to-output
at outputs. The tolerance is 20 ps or 3% of the flat figure, whichever is
larger.

First run
---------

The first run, on the view set left by the earlier layout of commit
``71e003a``, failed at every corner. The LEF had been written from the latest
database, but the Liberty views, the SDCs, the netlist and the SPEF came from
the database before it, so the set mixed two layouts. Timed against the
layout's own netlist and SPEF, that set was off by up to 1.2 ns in AHB setup
and 1.07 ns in sample B hold (``smp_b_data[10]``: -0.690 ns in the view, where
the layout needs +0.382 ns). A top built on it would have missed hold on the
sample inputs. ``make views`` now belongs to ``make signoff``, which writes the
whole set from one database, and the check confirms that the views' netlist
and SPEF are the layout's.

Release views
-------------

On the views of the layout of commit ``c4e7561`` every part passed at every
corner. Worst
difference of the Liberty view against the flat netlist, in ps:

================ =========== ============== ============== ==============
Group            Figure      Slow           Typical        Fast
================ =========== ============== ============== ==============
AHB inputs       setup       +11.7          +11.3          +9.4
AHB inputs       hold        0.0            0.0            0.0
AHB outputs      late        +8.6           +5.6           +1.5
AHB outputs      early       -1.4           -1.3           -1.3
samples A        setup/hold  +0.3 / -0.3    +0.3 / -0.3    +0.3 / -0.3
samples B        setup/hold  0.0 / 0.0      0.0 / 0.0      0.0 / 0.0
sideband in      setup/hold  +1.0 / -0.9    +0.9 / -0.8    +0.8 / -0.7
sideband out     late/early  +0.3 / -3.2    +0.4 / -2.3    +0.5 / -1.1
input to output  late/early  +4.6 / -0.1    +4.4 / -0.1    +2.4 / -0.1
================ =========== ============== ============== ==============

::

   views check: AHB inputs      setup worst hsize[0] rise              view   3.157 ns, flat   3.145 ns,   +11.7 ps (limit 94 ps)
   views check: 155 pins in the abstract, the Liberty view and the netlist, 0 differ
   views check: overlap 2 rectangles of 3183368.429 um2 on an L of 3183368.429 um2, notch from 1442.880 888.300
   views check: passed
   lef pins: passed, every pin reaches its edge without crossing an obstruction

The input-to-output group is the combinational path from ``hwdata`` to
``hreadyout`` and ``hresp`` (the range check of ``INTEG_LEN``). The largest
residual, about 12 ps of AHB input setup, was not traced further. The
``hburst``, ``hprot`` and ``htrans[0]`` inputs have no arc in the view and no
path in the netlist, since the slave ignores them. ``check_setup`` in both
modes reports only those eight inputs as unconstrained endpoints and ``por_n``
as an input without an input delay (it is bounded by a path delay), which the
check confirms in the netlist before it lets them pass.

The timing models carry no OCV derate on clock-to-output and combinational
arcs, while their setup and hold arcs contain the block's derates, so the
check applies the constraints' derates to the wrapper as a top would. Without
them ``hrdata[0]`` late at slow read 7.992 ns against a flat 8.386 ns.

Seen to fail, on scratch copies: a setup arc of ``haddr[3]`` in the slow view
moved by 0.5 ns, a missing shift SDC, a truncated typical view, the overlap
polygon taken out of the LEF, the fast view written over the slow one, a
0.3 s session limit, and an obstruction drawn between ``smp_a_data[0]`` and
the notch floor.

Not checked: minimum pulse width, minimum period and the clock arcs of the
views; the scan ports, ``por_n``, ``test_mode`` and the clocks as data; the
views in shift mode (only the constraints are read); the LEF's antenna data.
