Hand-off views in shift mode
============================

The chip times its scan shift through the block's views, so ``make views`` now
writes a Liberty view of scan shift mode at each corner beside the func views.
Each is written in a session of its own with one corner loaded, from
``constraints/shift.sdc`` without the board driver: ``test_mode`` and
``scan_en`` held at 1, every clock at 40 ns and 12 ns port budgets. The shift
views are named ``traunsee_cor_shift_slow.lib``, ``_typ`` and ``_fast``, with
libraries of the same names. The func views keep their names
(``traunsee_cor_slow.lib`` and so on), and the ones written in this run are
byte for byte those in ``build/views``.

``make views-check`` now runs ``flow/check_views.tcl`` six times, once for
each mode and corner, each in its own session with its steps in sessions of
their own. A run reads the Liberty view and the SDC of its mode, times each
port of the compared groups on the clock that the mode's constraints give it,
in the view and in the flat netlist with the views' SPEF, and compares the two
within 20 ps or 3%. The scan ports are now compared in both modes: each
``scan_in[k]`` has setup and hold against chain ``k``'s clock and each
``scan_out[k]`` its clock-to-output.
The check fails on a difference over the tolerance, on a missing or empty
view, on a view whose library is not named for its mode and corner, and on an
arc that it cannot compare: an arc on a port that the mode's constraints do
not time, an arc without a flat path or a flat path without an arc, and an arc
of a kind it does not know. Only the clock pins' own arcs and those of
``por_n``, which a path delay bounds, are listed as not compared.

Run
---

All figures are from one run on the 1.0 final database in
``build/flow/results/ihp-sg13g2/traunsee_cor/base``, on top of commit
``407991c`` with the scripts as this record describes them::

   make views-check RESULTS_ONLY=1 VIEWS_DIR=build/views_shift/views NUM_CORES=4 \
       LOG_DIR=build/views_shift/logs OBJECTS_DIR=build/views_shift/objects

It took 60 seconds and passed at every mode and corner. Lines from its
output::

   lef pins: passed, every pin reaches its edge without crossing an obstruction
   views check: scan inputs     hold  worst scan_in[5] fall            view   0.834 ns, flat   0.834 ns,    -0.7 ps (limit 25 ps)
   views check: ports not compared: clk_core, clk_smp_a, clk_smp_b, hclk, por_n, scan_en, test_mode
   views check: passed

Worst difference of each shift view against the flat netlist in shift mode,
in ps:

================ =========== ============== ============== ==============
Group            Figure      Slow           Typical        Fast
================ =========== ============== ============== ==============
scan inputs      setup/hold  +0.8 / -0.7    +0.7 / -0.6    +0.6 / -0.5
scan outputs     late/early  +1.1 / -2.1    +0.9 / -1.5    +0.8 / -0.1
AHB inputs       setup/hold  +11.7 / 0.0    +11.3 / 0.0    +9.4 / 0.0
AHB outputs      late/early  +8.6 / -1.4    +5.6 / -1.3    +1.5 / -1.3
samples A        setup/hold  +0.3 / -0.3    +0.3 / -0.3    +0.3 / -0.3
samples B        setup/hold  0.0 / 0.0      0.0 / 0.0      0.0 / 0.0
sideband in      setup/hold  +1.0 / -0.9    +0.9 / -0.8    +0.8 / -0.7
sideband out     late/early  +0.3 / -3.2    +0.4 / -2.3    +0.5 / -1.1
input to output  late/early  +4.6 / -0.1    +4.4 / -0.1    +2.4 / -0.1
================ =========== ============== ============== ==============

Every group matched, with nothing missing. The scan figures compare 32 values
a corner (8 ports, rising and falling data, two figures each). The func runs
gave the table of the record *Hand-off views* unchanged, and for the scan
ports in func mode the same scan rows to within 0.1 ps.

The shift views put these requirements on the chip, in ns from the clock edge
at the block's clock pin, worst over the eight chains (view and flat agree within
1 ps):

=================================== ============== ============== ==============
Figure                              Slow           Typical        Fast
=================================== ============== ============== ==============
setup at ``scan_in`` (``[5]``)      -0.397         -0.240         -0.181
hold at ``scan_in`` (``[2]``)       2.124          1.347          0.925
latest ``scan_out`` (``[7]``)       4.443          2.795          1.871
earliest ``scan_out`` (``[5]``)     2.858          1.787          1.198
=================================== ============== ============== ==============

The hold at the scan inputs follows from the ``clk_core`` tree, whose
insertion delay is close to 3 ns at the slow corner.

The tables of the two modes differ most in the hold of ``haddr`` and the
clock-to-output of ``hreadyout``, by up to 0.43 ns in the slow views, while
the scan arcs differ by 0.2 ps at most. Against the flat block in shift mode,
the slow func view is 427 ps too high in AHB input hold (``haddr[2]``:
1.378 ns in the view, 0.951 ns flat) and 433 ps too late at ``hreadyout``
(3.373 ns against 2.940 ns), so the func view is pessimistic there in shift
mode. The cause was not traced. The kit's scan flop checks ``D`` and ``SCD``
without a condition on ``SCE``, so the views of both modes carry setup and hold
on the functional and the scan inputs alike, and the flat block times the same
paths.

Seen to fail
------------

Each planted fault was put into a copy of the views in
``build/views_shift/plants`` and checked in its mode and corner, with the same
target (``make flow-run-check_views``). Every run failed, and make ended with
exit status 2.

A hold arc of ``scan_in[7]`` in the fast shift view lowered by 0.3 ns::

   scan inputs      4 clocks             32     +0.6   -300.0        -        -        0  DIFFER
   views check: scan inputs     hold  worst scan_in[7] rise            view   0.471 ns, flat   0.771 ns,  -300.0 ps (limit 23 ps)
   views check: FAILED at the fast corner in shift mode with 1 fault, first: scan inputs hold: 2 of 16 figures beyond tolerance, worst scan_in[7] rise

The slow func view given as the slow shift view::

   views check: FAIL the Liberty view holds the libraries traunsee_cor_slow, not traunsee_cor_shift_slow
   views check: FAIL AHB inputs hold: 6 of 104 figures beyond tolerance, worst haddr[2] rise
   views check: FAIL AHB outputs late: 2 of 68 figures beyond tolerance, worst hreadyout fall

The typical shift view taken away::

   views check: FAIL .../plants/missing/traunsee_cor_shift_typ.lib is missing or empty

The setup and hold arcs of ``scan_in[0]`` copied onto ``scan_en`` in the slow
shift view::

   views check: FAIL the Liberty view has a hold arc from clk_core to scan_en, which the shift constraints do not time
   views check: FAIL the Liberty view has a setup arc from clk_core to scan_en, which the shift constraints do not time

Existing results folders
------------------------

``views`` depends on ``flow-finish``, and every ``flow-run-%`` call of the
views and their check depends on the variant's ``1_synth.odb``, which in turn
depends on the synthesized netlist, ``design.json``, ``tools/synth.tcl``, the
constraints and the RTL. On this checkout the sources are newer than
``build/synth/traunsee_cor.v``, so a plain ``make views`` would synthesize
again, delete the variant's ``1_*`` results and run every stage of the flow,
which would replace the 1.0 database. For a variant that holds only its
``6_final`` files, ``flow-finish`` would run the flow's synthesis step in that
variant and then every stage up to the finish (a dry run lists both), and the
stock flow's ``finish`` alone asks for the floorplan stages and stops in a dry
run with ``No rule to make target .../2_1_floorplan.sdc``.

With ``RESULTS_ONLY=1``, ``views`` depends on a check that the variant's
``6_final.odb``, ``.v``, ``.spef`` and ``.gds`` exist and are not empty, and
each ``flow-run-%`` call passes over ``1_synth.odb`` (``make -o``). The views of
a variant other than ``base`` go to ``build/views_NAME`` unless ``VIEWS_DIR``
is given. On a results folder holding only copies of the four ``6_final``
files of the 1.0 database (``FLOW_WORK=build/views_shift/flow
FLOW_VARIANT=eco``), ``make views views-check RESULTS_ONLY=1`` took 57 seconds,
passed all six checks and wrote views equal byte for byte to the ones above.
``tools/tools.mk`` was not changed. Without the files, the target stops at
once::

   views: build/flow/results/ihp-sg13g2/traunsee_cor/eco/6_final.odb is missing or empty

The MD5 sum of ``6_final.def`` was ``eef98b7f74727cdbff41a7e0b4726b7f`` before
and after these runs, and the odb, netlist and SPEF were unchanged too.

Not compared
------------

The checks leave out minimum pulse width, minimum period and the clock tree
arcs of the clock pins (16 arcs a view), the four setup arcs of ``por_n`` in
the func views, and the clocks, ``por_n``, ``test_mode`` and ``scan_en`` as
data. The shift views have no arcs on ``test_mode`` and ``scan_en``, which are
held at 1. The ``hburst``, ``hprot`` and ``htrans[0]`` inputs have neither an
arc nor a path in either mode. Scan capture mode has no constraints and no
view, and the LEF's antenna data is not checked.
