Hand-off views on sign-off's parasitics
=======================================

Sign-off times the slow corner on maximum RC and the fast corner on minimum
RC, but ``flow/final_views.tcl`` wrote every Liberty view, in both modes, on
``6_final.spef``, and ``make views`` handed that file on as
``traunsee_cor.spef``. ``make views-check`` timed the flat block on the same
file, so it could not see the difference.

The nominal file differed from sign-off's parasitics in two ways. Sign-off
reads the final DEF with the kit's LEFs, extracts it with the kit's nominal
rules and takes the capacitance 12% higher at slow and 12% lower at fast,
with the resistance unchanged. ``6_final.spef`` is extracted on the flow's
database instead, whose cut layers carry the 2 ohm of the platform's
``setRC.tcl`` in place of the LEF's 20 ohm (on the top vias 0.4 and 0.22 ohm
in place of 4.0 and 2.2 ohm), and it has no corner spread. The flow's own corner
steps (``corner_spef`` in ``flow/corner_rc.tcl``) spread that database's
extraction by 17% in resistance as well, so they are no closer.

Summed over all nets of the release 3.1 layout, against sign-off's SPEF of
the same corner:

==================================================== ============ ============ ============
Parasitics                                           Resistance   Capacitance  Capacitance
                                                                  at slow      at fast
==================================================== ============ ============ ============
``6_final.spef``, the old views                      0.23         0.93         1.18
``corner_spef`` (resistance x1.17 and x0.83)         0.27, 0.19   1.04         1.04
The router's extraction with the LEF's vias          1.00         1.04         1.04
OpenROAD on the DEF with the kit's LEFs (now used)   1            1            1
==================================================== ============ ============ ============

Sign-off's capacitance is 357.2 pF at slow, 319.0 pF at typical and
280.7 pF at fast. The router's extraction also differs net by net (8% more
capacitance at the median net), and views written on it differed from the
flat block on sign-off's own SPEF by up to 47.5 ps at the sample B inputs,
beyond the tolerance. OpenROAD reading the DEF gives sign-off's three SPEF
files byte for byte, apart from the date.

Fix
---

``flow/signoff_rc.tcl`` extracts the final DEF as sign-off does and writes
``traunsee_cor_slow.spef``, ``_typ`` and ``_fast`` into the views folder, with
the capacitance spread by ``signoff_spef`` in ``flow/corner_rc.tcl`` and the
date cleared, so that two builds give the same files. Each Liberty view of
both modes is written on its own corner's file. The nominal
``traunsee_cor.spef`` is no longer written, and ``make views`` removes one
left from an earlier set, because sign-off times no corner on it. The LEF, the
netlist, the GDS and both SDC views are unchanged (the GDS apart from its
time stamps).

``make views-check`` extracts the final DEF again in a session of its own,
times the flat block on that corner's result and fails unless the views' SPEF
of the corner is the same file. The tolerances stay at 20 ps or 3% of the flat
figure, whichever is larger. Old views fail on their missing SPEF files, on
the leftover ``traunsee_cor.spef`` and on their timing, which is compared
either way.

Runs
----

All runs used 4 threads on the release 3.1 layout built from ``cee910b``
(final DEF ``ae07f290...``, unchanged by every run below).

========================================================= ==========
Run                                                       Time
========================================================= ==========
``make final``                                            190 s
``make views-check``, nominal views and check             78 s
``signoff run ... --only slack``, for its SPEF files      112 s
``make views-check``, new views and check                 188 s
``make -o views views-check`` on a copy of the old views  124 s
========================================================= ==========

The new views passed at every mode and corner::

   views check: traunsee_cor_slow.spef holds sign-off's parasitics at the slow corner
   views check: AHB inputs      setup worst hwdata[12] rise            view   3.931 ns, flat   3.918 ns,   +12.7 ps (limit 118 ps)
   views check: passed

The old views, with ``VIEWS_DIR`` on a copy of them, failed at every mode and
corner::

   views check: FAIL traunsee_cor.spef is left in the views, with parasitics that sign-off times at no corner
   views check: FAILED at the slow corner in func mode with 18 faults, first: .../traunsee_cor_slow.spef is missing or empty
   views check: FAILED at the typ corner in func mode with 11 faults, first: .../traunsee_cor_typ.spef is missing or empty
   views check: FAILED at the fast corner in func mode with 14 faults, first: .../traunsee_cor_fast.spef is missing or empty

With the new SPEF files put beside the old Liberty views, the timing alone
failed them::

   views check: FAILED at the slow corner in func mode with 16 faults, first: AHB inputs setup: 104 of 104 figures beyond tolerance, worst hwdata[0] rise
   views check: FAILED at the typ corner in func mode with 9 faults, first: AHB inputs hold: 99 of 104 figures beyond tolerance, worst haddr[12] fall
   views check: FAILED at the fast corner in func mode with 12 faults, first: AHB inputs setup: 104 of 104 figures beyond tolerance, worst haddr[2] fall

Worst difference of each func view against the flat block on sign-off's
parasitics, in ps:

================ =========== ================= ================= ================= =================
Group            Figure      Slow, old         Slow, new         Fast, old         Fast, new
================ =========== ================= ================= ================= =================
AHB inputs       setup/hold  -312.7 / +49.3    +12.7 / -0.3      +163.5 / -49.8    +8.3 / -0.2
AHB outputs      late/early  -210.1 / -121.7   +8.7 / -1.4       +55.6 / -13.9     +1.3 / -1.1
samples A        setup/hold  +43.8 / -48.4     +0.4 / -0.3       +25.1 / -27.5     +0.3 / -0.3
samples B        setup/hold  -60.5 / -62.2     0.0 / 0.0         +79.7 / -73.9     0.0 / 0.0
sideband in      setup/hold  +60.7 / -71.2     +1.5 / -1.4       +49.1 / -52.7     +1.1 / -1.0
sideband out     late/early  -135.0 / -122.4   +0.5 / -0.7       -26.6 / -24.5     +0.4 / -0.6
scan inputs      setup/hold  -60.9 / +48.6     +0.8 / -0.8       +75.6 / -76.5     +0.6 / -0.6
scan outputs     late/early  -203.2 / -184.0   +1.3 / -0.3       +53.2 / +48.1     +0.9 / -0.2
input to output  late/early  -20.2 / -16.7     +4.0 / -0.8       +13.2 / +5.1      +1.8 / -0.8
================ =========== ================= ================= ================= =================

Single figures of the func views, in ns (setup and hold required at the input
against the clock at the pin, clock-to-output at the output):

======================== ====== ======== ======== ======== ======== ======== ========
Port                     Figure Slow old Slow new Slow     Fast old Fast new Fast
                                                  flat                       flat
======================== ====== ======== ======== ======== ======== ======== ========
``hwdata[0]`` rise       setup  5.582    5.896    5.895    2.202    2.041    2.039
``hwdata[3]`` fall       hold   0.069    0.027    0.027    0.076    0.126    0.126
``smp_b_data[10]`` rise  setup  0.843    0.903    0.903    0.330    0.250    0.250
``smp_b_data[10]`` rise  hold   -0.452   -0.496   -0.496   -0.169   -0.095   -0.095
``scan_in[3]`` rise      hold   1.318    1.305    1.305    0.626    0.703    0.703
``hrdata[3]`` rise       late   8.385    8.601    8.595    3.195    3.139    3.139
``hrdata[1]`` rise       early  2.362    2.484    2.484    1.000    0.988    0.988
``core_stop_ack`` rise   late   3.635    3.771    3.770    1.570    1.594    1.594
``scan_out[6]`` rise     late   3.454    3.657    3.657    1.439    1.387    1.386
======================== ====== ======== ======== ======== ======== ======== ========

The old slow views asked too little setup at the AHB inputs and put the
outputs too early, and the old fast views asked too little hold at every
input group, so a chip timed on them could miss setup at slow and hold at
fast. The via resistance moves the clock trees as well as the data, which is
why the old fast views were pessimistic in setup although they carried more
capacitance than sign-off.

The trees arrive later on sign-off's parasitics than in the table of
*Traunsee-COR integration notes*, section *Clocks*, which ``make
clock-corners`` gives on the spread of the flow's database. Func mode, late
arrivals in ns:

============ ============== ============== ============== ==============
Clock        Slow, table    Slow, sign-off Fast, table    Fast, sign-off
============ ============== ============== ============== ==============
clk_core     2.200 to 2.763 2.256 to 2.795 0.923 to 1.147 0.976 to 1.213
hclk         1.004 to 1.405 1.019 to 1.428 0.415 to 0.591 0.436 to 0.625
clk_smp_a    0.971 to 1.305 0.986 to 1.331 0.409 to 0.552 0.429 to 0.588
clk_smp_b    1.231 to 1.610 1.252 to 1.622 0.493 to 0.640 0.527 to 0.676
============ ============== ============== ============== ==============

The worst ``clk_core`` tree slew at slow is 135.8 ps there, against 119.0 ps
on the flow's spread and a limit of 150 ps.

A results folder holding only copies of the ``6_final`` files (``make views
views-check RESULTS_ONLY=1 FLOW_WORK=build/views_variant/flow
FLOW_VARIANT=copy``) took 160 s, passed all six checks and gave views equal
byte for byte to those of ``build/views``, in ``build/views_copy``.

Not checked
-----------

The post-route repair (``flow/eco.tcl``), ``make clock-corners`` and ``make
loss-chain`` still run on the flow's database with its 2 ohm vias, and their
figures were not compared with sign-off's beyond the tree table above. The
views of release 3.2 (``FLOW_VARIANT=eco_3_2``) were not written again. The
clock tree arcs of the views are not compared by the check, as before.
