Traunsee-COR integration notes
==============================

Traunsee-COR is a hard block of the ranging chip: one flat level,
``traunsee_cor``, in IHP SG13G2, with ten SRAMs inside and four unrelated
clocks. This guide gives what you need to place it, feed it, clock it, reset
it, test it and time it at the chip level. What the block does at its ports and
registers is specified in *Traunsee-COR interface*, and how it is built in
*Traunsee-COR design plan*.

Release 3.4 is release 3.3 with one more fault of function mended, laid out
afresh on 3.3's outline, pins and pin order. What changes for the chip:

* When a tick discards a short integration that a lane behind has not yet
  reached, and the lanes that had entered it were ended by an event (a
  disable, an overrun, a capture reset or a clock stop), their status-only
  records now go into the next integration's record set. Release 3.3 wrote a
  record set of its own for the discarded steps, with the lane behind shown
  ``IDLE`` and a sequence number of its own (*Traunsee-COR interface*, section
  *Integrations*).
* The layout is new, so take all of 3.4's views (section *Views*).
* A later metal-only fix starts from 3.4's database and its 105 spare
  clusters (section *Spare cells*).

Release 3.3 is release 3.2 with three faults of function mended, laid out
afresh on 3.2's outline, pins and pin order. What changes for the chip:

* A lane that an event (a disable, an overrun, a capture reset or a clock
  stop) ends inside a discarded short integration now gets its status-only
  record in the next integration's record set. Release 3.2 wrote a record set
  of its own for the discarded integration, with the lanes that ran on shown
  ``IDLE`` and a sequence number of its own, and could drop a second set
  (*Traunsee-COR interface*, section *Integrations*).
* ``STATUS.LOST_A`` and ``_B`` rise on the same ``hclk`` edge as
  ``IRQ_STATUS.LOSS_A`` and ``_B``, one edge earlier than on 3.2.
* A write of ``LANE_ENABLE`` that replaces one set of enabled lanes by another
  keeps ``BASE``. On 3.2 the next tick could take a new ``BASE``, depending on
  the phase of ``hclk`` against ``clk_core``.
* The layout is new, so take all of 3.3's views. The timing views and the
  three SPEF files (section *Views*) are now each corner's as signed off; take
  3.2's again too, if 3.2 is still in use (``make views-3.2``).
* A later metal-only fix starts from 3.3's database and its 110 spare
  clusters (section *Spare cells*).

Release 3.2 is release 3.1 with one change of function, made in the metal
and via masks alone: ``IRQ_STATUS.SHORT`` and ``IRQ_ENABLE[5]`` raise
``irq`` for a discarded short integration (*Traunsee-COR interface*, section
*Interrupts*). Its front-end masks, outline, pins, pin order, clocks and every
other register are 3.1's. What changes for the chip:

* Firmware that enables bit 5 of ``IRQ_ENABLE`` is interrupted by each
  discarded short integration and must clear ``IRQ_STATUS.SHORT`` by a write
  of 1. ``SHORT_COUNT`` still counts every one. Firmware that leaves bit 5 at
  0 sees no difference, because 3.1 reads the bit as 0 and 3.2 resets it to 0.
* Take 3.2's GDS, netlist, SPEF and Liberty views. The metal and via layers
  differ from 3.1's on 29 nets, and the ``irq`` arcs gain two gates (section
  *Views*). The LEF's pins and outline are 3.1's.
* The mask set shares every layer below the first metal with 3.1, so a wafer
  lot can be held before metal and finished as either release.

Release 3.1 is release 3.0 with spare cells, so that a later fix can be made
in the metal and via masks alone. Its RTL, outline, pins, pin order, clocks
and behaviour at the ports are those of 3.0, and its layout is new, so take
all of 3.1's views. Section *Spare cells* gives where the spares are and how a
fix uses them.

Release 3.0 is the 160 MHz grade of release 2.1. It runs ``clk_core`` at
6.25 ns in place of 7.5 ns, with the RTL, outline, pins, pin order and
behaviour at the ports of 2.1, so it drops into the same chip floorplan and
nothing changes at the pins. What changes for the chip:

* ``clk_core`` must be driven at 6.25 ns, with the uncertainty and the input
  and output budgets of 2.1 (3.0 ns on the west-edge sideband). ``hclk`` and
  the sample clocks keep their periods.
* The layout is new, so take all of 3.0's views (GDS, LEF, Liberty, netlist,
  SPEF, SDC). The Liberty views are written with the 6.25 ns constraints, and
  their clock latencies and arcs differ from 2.1's by the figures below.
* The loss flag's chain from the sample clock pin to ``irq`` takes up to
  144.9 ns (143.9 ns on 3.1, 144.1 ns on 3.2 and 3.3, 143.7 ns on 3.4) of the 150 ns that 24 core cycles allow at 6.25 ns (section
  *Clocks*). The figure ends at the block's ``irq`` pin, so a register on
  the chip's route from ``irq`` to the interrupt controller would spend the
  rest and more.

============ ============================= ====================================
Release      Built from commit             Rebuilt by
============ ============================= ====================================
3.4          ``82025ee``                   ``make final-3.4``
3.3          ``24e02dc``                   ``make final-3.3``
3.2          ``60ed00a``                   ``make release-3.2``, on 3.1's database
3.1          ``990fdd0``                   ``make final``, ``make release-3.1``
3.0          ``f2892d2``                   ``make release-3.0``
2.1          ``6978453``                   ``make release-2.1``
1.1, 1.0     ``fcf2595``                   ``make release-1.1``
============ ============================= ====================================

Release 2.1 is a drop-in for release 1.1. It gates the clocks of 31 register
banks and draws less power, and its outline, pins, pin order and behaviour at
the ports are those of release 1.1, except where 2.1 fixes a fault that 1.1
has (section *Known faults of releases 1.0 to 2.0*). Build 2.0, the first
gated layout, was never released.

Outline
-------

The block is an L. Its bounding box is 2,404.80 x 1,614.06 um with the origin
at the lower left, and the notch is the northeast rectangle from
(1,442.88, 888.30) to the box's corner. The notch is outside the block. It is
meant for the digitizer interface block, and anything of the chip may be placed
or routed there, on every layer.

The block keeps a margin of its own inside the L: no cell stands within
10.08 um west of the notch's west wall or 11.34 um below its floor, and the
core starts 10.08 um inside the west and east edges and 11.34 um inside the
south and north edges. Nothing of the block lies in the notch on any layer, which the
own GDS check reads from the final GDS (``make gds-check``).

The abstract (``traunsee_cor.lef``) is a rectangular macro of the bounding box
whose obstructions cover only the L. It also carries the L as a polygon on the
``OVERLAP`` layer, so that a placer that reads overlap shapes lets another block
stand in the notch. A placer that reads only the macro's size sees the whole
box as taken, and then needs a placement blockage cut out of the notch by hand.

TopMetal2 belongs to the chip grid. The block draws nothing on it (the GDS
check counts no shape there), so the chip grid may run TopMetal2 straps
anywhere over the block. Note that the kit's
rule TM2.bR (5 um between TopMetal2 lines where one is wider than 5 um and they
run side by side for over 50 um) is then the chip grid's to keep.

Pins
----

Every signal pin is a 0.2 x 1.0 um rectangle on a routing track, with its long
side across the edge.

=================== ======== ============================================ =====================================
Edge                Layer    Pins                                         Position
=================== ======== ============================================ =====================================
west                Metal3   ``clk_core``, ``por_n``, ``core_epoch``,     spread over the elbow (y 11 to 888)
                             ``core_stop_req``, ``core_stop_ack``
west                Metal3   ``test_mode``, ``scan_en``, ``scan_in``,     spread over the north arm
                             ``scan_out``                                 (y 888 to 1,603)
south               Metal4   AHB-Lite (``h*``), ``irq``                   between the dump buffers and the
                                                                          A banks (x 733 to 1,672)
notch floor         Metal4   ``clk_smp_a``, ``smp_a_data``,               0.3 um below the floor
                             ``smp_a_valid``                              (y 887.0 to 888.0)
notch west wall     Metal3   ``clk_smp_b``, ``smp_b_data``,               0.3 um west of the wall
                             ``smp_b_valid``                              (x 1,441.58 to 1,442.58)
=================== ======== ============================================ =====================================

The notch pins stand 0.3 um back from the notch edge, so that the block's
routing blockage can start at the edge itself and no wire of the block ends in
the notch. Each is reached from the notch by a wire of its own layer over those
0.3 um. ``make views-check`` reads the abstract and walks every signal pin to
its nearest edge of the L. On the release views no obstruction lies between a
pin and its edge::

   lef pins: 18 pins reach the notch floor
   lef pins: 18 pins reach the notch west wall
   lef pins: 96 pins reach the south edge
   lef pins: 23 pins reach the west edge
   lef pins: passed, every pin reaches its edge without crossing an obstruction

The sample pins are timed at the pin (7.0 ns maximum and 1.5 ns minimum after
their forwarded clock), so the wire from the digitizer block to them counts
against the digitizer's budget, not the block's.

Supplies
--------

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Their pins
are the block's TopMetal1 straps: vertical, 2.2 um wide, a pair of ``VDD``
and ``VSS`` every 75.6 um over the whole L (31 ``VDD`` and 32 ``VSS``
shapes). The SRAMs' array supply is tied to ``VDD`` inside the block. Feed every
strap from the chip's TopMetal2 grid, with vias wherever the chip straps cross
them.

The static IR drop of the block was 0.13% on ``VDD`` and 0.08% on ``VSS`` in
the sign-off run of release 2.1, against the specification's 3% per rail. That figure
assumes ideal supplies at every TopMetal1 pin shape. The drop of the chip grid
down to those pins comes on top, and the two levels share the 3%, so the chip
grid has close to 2.9% left if it feeds every strap.

Power
-----

On the bench's workload (all three lanes correlating, the host reading every
record) release 3.4 draws 57.20 mW at the typical corner (1.2 V, 25 C), as
estimated by sign-off's power check from a zero-delay run of the workload on
the final netlist. In that run each clock gate opens exactly when its enable
from the RTL says, without the glitches and skew of a timed run. Of the
57.20 mW, 14.7 mW are in the ``clk_core`` trees and the gates, 22.7 mW in the
``clk_core`` registers, 7.7 mW in the logic, 8.3 mW in the SRAMs, 2.9 mW in
the trees and registers of the other clocks and 0.93 mW in the spare cells,
almost all of it in the spare flops' clock pins (record *Release 3.4*).
Release 3.3 drew 56.85 mW, releases 3.1 and 3.2 57.12 mW and release 3.0
56.82 mW on the same workload. Release 2.1 drew 49.51 mW on the same workload at 133 MHz, and 1.1
62.91 mW, estimated the same way. The check uses the final layout's extracted
parasitics and takes the SRAMs at their Liberty power. Idle lanes and an idle
host draw less, because the gated banks then see no clock edge. Every clock
gate is open in scan test (``test_mode`` at 1), so scan shift clocks every
register.

Clocks
------

================ ======== ================================== ==============================
Clock            Period   Source and relation                Stops
================ ======== ================================== ==============================
``clk_core``     6.25 ns  chip pad, main clock               by the power controller,
                                                             after ``core_stop_ack``
``hclk``         20 ns    chip fabric, unrelated to the core never
``clk_smp_a``    15.625   forwarded by digitizer A,          when antenna A re-slews or its
                 ns       unrelated to every other clock     digitizer retunes
``clk_smp_b``    15.625   forwarded by digitizer B,          as for A
                 ns       unrelated to every other clock
================ ======== ================================== ==============================

Every crossing inside the block ends on a synchronizer, a Gray-coded count or
a handshake-held word, and is bounded by one core period. Treat the four clocks
as unrelated at the chip level too, and time nothing between them.

The block's own trees add these insertion delays from each clock pin to its
registers and SRAM clock pins (late arrivals, from ``make clock-corners`` on the
release 3.4 layout; func and shift mode give the same). The spare flops are
sinks of these trees. The clock gates are
part of the trees, and a gated register counts with its gate's delay. The
earliest ``clk_core`` sinks are the ring SRAMs, which are clocked about 0.4 ns
before their read registers:

============ ============== ============== ==============
Clock        Slow           Typical        Fast
============ ============== ============== ==============
clk_core     2.03 to 2.55   1.26 to 1.57   0.83 to 1.05
hclk         1.15 to 1.50   0.71 to 0.92   0.47 to 0.61
clk_smp_a    0.82 to 1.16   0.51 to 0.72   0.34 to 0.48
clk_smp_b    1.02 to 1.41   0.63 to 0.87   0.41 to 0.57
============ ============== ============== ==============

Times are in ns. The port budgets count from the mean arrival at the port
registers, so the chip's tree should balance its other sinks of the same clock
against those means: at the slow corner 2.28 ns for ``clk_core``, 1.40 ns for
``hclk``, 1.12 ns for ``clk_smp_a`` and 1.32 ns for ``clk_smp_b`` (sign-off's
port-skew figures, release 3.4). The Liberty views are written on sign-off's
parasitics (section *Views*), on which the trees arrive a little later than in
the table, which comes from the flow's own extraction (up to 0.07 ns on release
3.1), and their arcs hold those latencies.

The power controller stops ``clk_core`` only with ``core_stop_req`` high and
``core_stop_ack`` high, and may stop it in any phase after the acknowledge. The
acknowledge rises within 16 core cycles of the request. To restart, run the
clock first and then lower the request; the acknowledge falls and the core runs
again within 64 cycles. A stop ends every active lane's integration with
``STOP``, so that the host re-arms the lanes for the next tracking pass. The
AHB slave and every register run on ``hclk``, so the host keeps full access
while the core clock is stopped.

Release 2.1 needs no rule for the clock stop. Chips built from releases 1.0 or
1.1 have a fault there, described with its rule in section *Known faults of
releases 1.0 to 2.0*.

A sample clock may stop at any time. A loss monitor on ``hclk`` sees it within
24 core cycles (143.7 ns from the sample clock pin to ``irq`` on the final
layout of 3.4, against 150 ns), raises ``STATUS.LOST_A`` or ``_B`` and ``irq`` (if enabled) and
holds that capture unit in reset. When the clock runs again the unit leaves
reset by itself and stores again within 64 of its own cycles. The lanes end
their integration with ``CLOCK`` and must be armed again. See *Traunsee-COR
interface*, section *Clock loss, restart and stop*.

Resets
------

``por_n`` is the only reset pin. It is active low and asserted
asynchronously, and it must stay low for at least 100 ns. Every domain releases it through a two-flop synchronizer of its own,
and a domain whose clock is stopped stays in reset until its clock runs. The
soft resets (``CTRL.SOFT_RESET_CORE``, ``_A`` and ``_B``) last while their bit
is 1, for at least 4 ``hclk`` cycles. The section *Resets* of *Traunsee-COR
interface* gives what each one clears and what the other domains see.

The AHB slave keeps ``hreadyout`` high through every reset, outside the two
cycles of an ERROR response, so the chip fabric may select the block by
default and may decode to it while the fabric itself leaves reset. A transfer
presented while the slave is in reset gets ERROR and has no effect. A master
held in reset drives IDLE and sees ``hreadyout`` high from the second
``hclk`` edge after power-up and OKAY from the third, so run ``hclk`` for at
least three cycles while ``por_n`` is low. The slave's register file leaves reset on the second
``hclk`` rising edge after ``por_n`` rises (one edge earlier or later if
``por_n`` rises less than 2 ns after an edge or less than 8 ns before one). A
transfer sampled on the first or second edge gets ERROR, and from the third
edge on transfers are served. A master that starts right after the bus reset
should therefore retry a transfer that got ERROR, or wait three ``hclk``
cycles after ``por_n`` rises. An ERROR under way when ``por_n`` falls still
takes its second cycle, so ``hreadyout`` can be low for one cycle after the
fall. The section *The AHB slave at a reset* of *Traunsee-COR interface* gives
every case. Release 1.0 held ``hreadyout`` low in reset and for two edges
after it. Release 2.1 keeps the behaviour of 1.1, because no reset of the
response flops keeps both the AMBA rule and the ERROR rule for a transfer in
reset (*Traunsee-COR design review*, row G5).

Scan
----

There are eight chains, each on one clock. In shift mode every clock pin runs
at 25 MHz. Change ``test_mode`` only while ``por_n`` is low. It forces every
reset inactive, so a change with ``por_n`` high can give a reset pin a pulse
shorter than the cells allow (record *Pulse warnings of synthesis on resets*).

====== =============== ========= ==================================
Chain  Clock           Flops     Ports
====== =============== ========= ==================================
0 to 4 ``clk_core``    1,003 or  ``scan_in[0:4]``, ``scan_out[0:4]``
                       1,004
5      ``hclk``        550       ``scan_in[5]``, ``scan_out[5]``
6      ``clk_smp_a``   164       ``scan_in[6]``, ``scan_out[6]``
7      ``clk_smp_b``   164       ``scan_in[7]``, ``scan_out[7]``
====== =============== ========= ==================================

============== =============== ===================================
Mode           ``test_mode``   ``scan_en``
============== =============== ===================================
functional     0               0
scan shift     1               1
scan capture   1               0
============== =============== ===================================

``test_mode`` holds every flop's reset inactive, enables every clock gate and
holds the SRAM enables low. The SRAMs are not tested by scan. Each
``scan_in[k]`` and ``scan_out[k]`` is timed against chain ``k``'s own clock,
with 12 ns in and out in shift mode. The scan shift simulation of the final
netlist (``make scan-sim``) shifts a pattern through all eight chains and finds
each after exactly its length.

Views
-----

``make views-3.4`` writes the hand-off views of release 3.4 into
``build/views_v3_4`` and checks them, ``make views-3.3`` does the same for
release 3.3 into ``build/views_v3_3``, and ``make views-3.2`` rebuilds
release 3.2 from its commit and does the same into ``build/views_eco_3_2``.
``make views`` writes those of the base flow (release 3.1's RTL) into
``build/views``:

===================================== ================================================
View                                  Represents
===================================== ================================================
``traunsee_cor.gds``                  the final layout, SRAMs merged
``traunsee_cor.lef``                  abstract, pins, obstructions on Metal1 to
                                      TopMetal1, the L on ``OVERLAP``
``traunsee_cor_slow.lib``             timing model at slow (1.08 V, 125 C), func mode
``traunsee_cor_typ.lib``              timing model at typical (1.2 V, 25 C), func mode
``traunsee_cor_fast.lib``             timing model at fast (1.32 V, -40 C), func mode
``traunsee_cor_shift_slow.lib``       timing model at slow, scan shift mode
``traunsee_cor_shift_typ.lib``        timing model at typical, scan shift mode
``traunsee_cor_shift_fast.lib``       timing model at fast, scan shift mode
``traunsee_cor.v``                    final netlist, without fill and tap cells
``traunsee_cor_slow.spef``            parasitics at slow, maximum RC
``traunsee_cor_typ.spef``             parasitics at typical, nominal rules
``traunsee_cor_fast.spef``            parasitics at fast, minimum RC
``traunsee_cor_func.sdc``,            constraints of each mode as the block was
``traunsee_cor_shift.sdc``            signed off
===================================== ================================================

The parasitics are those that sign-off times the block on. The final layout
is extracted with the kit's nominal rules and the via resistance of its
technology LEF, and the capacitance is taken 12% higher at slow and 12% lower
at fast, with the resistance unchanged. Time the netlist flat at each corner
on that corner's SPEF.

Release 3.2 and earlier shipped one nominal ``traunsee_cor.spef``, extracted
on the flow's database with a tenth of the LEF's via resistance, and every
timing model was written on it. Against the block on sign-off's parasitics
those slow models asked up to 0.31 ns less setup at the AHB inputs and gave
``hrdata`` up to 0.21 ns early, and the fast models asked up to 0.08 ns less
hold. Take all the timing views and parasitics again from a build that holds
the three SPEF files.

Each timing model was written in a session of its own, with one corner loaded,
from the constraints of its mode without the board driver, on that corner's
parasitics. Time functional operation with the func models and the scan shift
with the shift models, and load one corner at a time: with several corners in
one session the fast model takes the slow delays, which can hide a hold miss. Clock-to-output and
combinational arcs carry no OCV derate, so apply the chip's own; setup and hold
arcs already contain the block's.

The shift models were written with ``test_mode`` and ``scan_en`` held at 1, so
they have no arcs on these two pins, and your shift constraints must hold them
at 1 too. Each ``scan_in[k]`` has setup and hold, and each ``scan_out[k]`` its
clock-to-output, on chain ``k``'s clock (see Scan). The other ports keep the
arcs that shift mode times. The scan inputs need a long hold after the clock
edge at the pin, because the block's trees delay the clock to the first flop
of each chain. The record *Hand-off views in shift mode* gives the figures.

``make views-check`` loads the views as you would and compares each model
with the flat block in its mode at its corner, on parasitics that it extracts
from the final layout as sign-off does (records *Hand-off views*, *Hand-off
views in shift mode* and *Hand-off views on sign-off's parasitics*).

The kit's extra DRC rules stand outside the sign-off configuration, as it
allows above 10,000 cells. All six of their parts were run apart on the
layouts of releases 1.0, 1.1, build 2.0 and release 2.1 and found no marker
(records *The kit's extra DRC rules*, *Release 2.0: fine clock gating* and
*Release 2.1*).

Not checked in the views or the sign-off: the insides of the SRAMs (black
boxes in DRC and LVS), metal fill and density (the layout has fill cells but
no metal fill), the chip grid's feed points (the IR figure assumes ideal
supplies at the block's pins), and scan capture mode (``test_mode`` at 1,
``scan_en`` at 0), which has neither constraints nor a timing model.

Spare cells
-----------

Release 3.4 holds 105 clusters of spare cells, spread over both legs of the L
and the empty parts of the north arm, in the SRAM channels and along the
edges where the port cells sit. Every logic cell lies
within 200 um of wire of a complete cluster, and every register within 200 um
of a spare flop of its own clock (``make spare-check``).

.. figure:: images/spares.png

   Spare cells of release 3.4 (red, flops green) among the logic (grey) and
   the SRAMs (blue), drawn from the final DEF by ``make spare-map``.

======================= ==================== ===========================================
Spare                   Cell                 In a cluster
======================= ==================== ===========================================
``nand2``, ``nor2``     ``sg13g2_nand2_1``,  2 each
                        ``sg13g2_nor2_1``
``aoi21``, ``oai21``    ``sg13g2_a21oi_1``,  1 each
                        ``sg13g2_o21ai_1``
``xor2``, ``mux2``      ``sg13g2_xor2_1``,   1 each
                        ``sg13g2_mux2_1``
``inv``                 ``sg13g2_inv_1``     2
``buf2``, ``buf8``      ``sg13g2_buf_2``,    1 each
                        ``sg13g2_buf_8``
``tiehi``, ``tielo``    ``sg13g2_tiehi``,    1 each, outputs open
                        ``sg13g2_tielo``
``flop_DOMAIN``         ``sg13g2_sdfrbpq_1`` 0 or 2 of each clock: 116 on ``clk_core``,
                                             22 on ``hclk``, 12 on ``clk_smp_a``, 16 on
                                             ``clk_smp_b``
======================= ==================== ===========================================

Each spare is named ``spare_cNNN_TYPE_K`` (``spare_c017_nand2_1``,
``spare_c017_flop_core_0``), so ``spare_*`` finds every one and
``spare_c017_*`` one cluster. Every input is held by a tie-off cell of its
own cluster (``spare_cNNN_tieoff_lo_K`` and ``spare_cNNN_tieoff_hi_K``, at
most eight pins each): the flops' resets high and every other input low.
Every output is open. The gates and tie cells are ``dont_touch``. The spare
flops' clock pins are on their clock's ungated tree, balanced with the
registers around them, so a fix never touches a tree. They are on no scan
chain.

A metal-only fix is a script on the routed database of the release that it
changes:

#. Choose each spare from the complete clusters where its wire to the cells
   and nets that it joins is shortest, round the SRAMs
   (``flow/spare_distance.tcl``).
#. Disconnect each used input from its tie-off net and connect it to the
   design net. Connect the spare's output. For a flop, connect D and Q, take
   its reset from a leaf of its clock's register reset tree that has room
   under the fanout limit of 8, and leave its clock pin as it is.
#. Destroy the wires of every touched net, the tie-off nets included, and
   route them again incrementally, with antenna bridges alone. No instance
   is added, moves or changes size.
#. Sign the fix off with a configuration of its own, with the limits, a
   ``[frozen]`` table against that release's final DEF (``base_layers`` included)
   and its own goals. Run the spare check on the fixed database with the used
   spares named apart (``SPARE_USED=1``). Every other spare must still pass.

Release 3.2 is such a fix on 3.1's 68 clusters (``flow/eco_short_irq.tcl``
at commit ``60ed00a``, plan section *Release 3.2: the SHORT interrupt*). It
uses eleven spares of clusters ``c021`` and ``c053``.

The plan (section *Spare cells*) gives each fix's reach: one gate within
200 um of wire, two gates within 157 um and a reset value in a held
register's loop within 80 um. No metal-only fix is promised on a path with
less than 0.37 ns of slack, such as the bank grant, the SRAM read and the
crossbar's word gate.

Restart simulation
------------------

The restart simulation (``tests/restart/run.sh``, also run by
``make signoff``) stops and restarts each sample clock and ``clk_core`` 50
times at random phase under sustained load on seeds 1 and 2, with ``clk_core``
at 6.25 ns, and stops the core a second time inside a dump record after every
other core stop. On release 3.4's patched RTL (clean ``make signoff`` of ``82025ee``) it found no lost, duplicated or
corrupted word on seed 1 (589,473 and 589,387 sample words and 3,058,595 core
words, 81 short integrations, none dropped), with resumes within 12 and 5
cycles. On releases 3.0 and 3.1, which share the RTL, it found no lost, duplicated or corrupted word
in a running domain (589,484 and 589,572 sample words and 3,045,377 core words
checked on seed 1), and the restarted domains resumed within 12 cycles (sample
clocks) and 5 cycles (``clk_core``) against 64, as on releases 1.1 and 2.1. On
seed 1 one integration was dropped and counted in ``DROP_COUNT``, because a
clock stop closed two integrations 0.6 us apart while the host still held
both buffers, as *Traunsee-COR interface* allows. The bench accepts a drop
only in that case. The records *Restart simulation with planted faults* and
*Restart simulation with planted faults in the dump and the clock stop* show
each of its checks failing on a planted fault, and a planted drop with a free
buffer is caught too.

Known faults of releases 1.0 to 2.0
-----------------------------------

Release 2.1 fixes five faults that releases 1.0, 1.1 and build 2.0 share
(*Traunsee-COR design review*, row D7 and section *Events inside the windows
after a reset*). If your chip carries 1.0 or 1.1, the host can avoid them as
follows. Release 2.1 needs none of these rules.

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule for 1.0 and 1.1
   * - ``CTRL.SOFT_RESET_CORE`` written while ``clk_core`` is stopped, with
       the request falling within the first cycles after the clock runs
       again: no lane takes a model afterwards and ``ARMED`` stays 1 (D7).
     - Hold ``core_stop_req`` for at least 40 core cycles after the clock
       runs again after such a reset. The bench passed with 40 and failed
       with 4.
   * - An ``ARM`` whose copy lands while a tick's stamps are in flight (up
       to 16 core cycles after the tick) is applied at that tick (F1).
     - Keep ``ARM`` writes at least 1 us away from ``core_epoch`` edges.
   * - A running sample clock can be flagged lost at power-on when ``por_n``
       rises 14 to 21 ns after an ``hclk`` edge (F2).
     - After power-on, clear ``IRQ_STATUS.LOSS`` and wait for
       ``STATUS.LOST`` to read 0 before arming a lane.
   * - After a core reset written while ``clk_core`` is stopped and a
       request held past 16 cycles, words from before the reset pass as good
       (F3).
     - Issue the first tick no sooner than 16 us after such a reset.
   * - An idle lane that joins at a tick which ends the other lanes'
       integration gets ``SWITCH`` in place of ``IDLE`` in that
       integration's record (F4), and a lane whose status-only record is
       written in the cycle of a tick's stamps can miss that tick (F5).
     - Read a status-only record by its event flags alone, and arm a lane
       that stays idle again for the next tick.
