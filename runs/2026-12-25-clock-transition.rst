Clock-path transition at the slow corner
========================================

The own clock check held tree pins to 150 ps at typical only, and read the
flow's nominal extraction at every corner. On the layout of commit
``71e003a`` it gave 165 ps on ``clk_smp_a`` and 155 ps on ``clk_core`` at
slow. The limit is now derived in the plan (*Traunsee-COR design plan*,
section *Clock-path transition*), stated in both modes' constraints as
``set_max_transition -clock_path 0.150 [all_clocks]``, and judged by
``make clock-corners`` on every tree pin at every corner and mode. The check
also fails when a tree pin's limit, as the timer reads it, is above 150 ps or
missing, so that a lost constraint line cannot pass.

Corner parasitics
-----------------

The kit has minimum, nominal and maximum rule sets for the extractor beside
its calibrated nominal rules. On the ``71e003a`` layout they gave these total
wire capacitances (the router's extractor, all nets):

=================================== ================
Rules                               Total capacitance
=================================== ================
calibrated nominal (the flow's)     338 pF
minimum set                         752 pF
nominal set                         852 pF
=================================== ================

The minimum set alone is 2.2 times the calibrated rules. At the minimum
spacing on Metal2 it gives 0.46 fF/um of coupling to one neighbour, against
0.12 fF/um in the calibrated rules and about 0.09 fF/um for two parallel
plates of the layer's thickness, so the sets are not used. With them the slow
corner read 267 ps and 3.8 ns of insertion on ``clk_core``. The check instead
extracts with the calibrated nominal rules and scales resistance by 1.17 and
capacitance by 1.12 at slow (0.83 and 0.88 at fast). The resistance spread is
that of the kit's sets, and the capacitance spread is the one sign-off applies
to the nominal rules. What this leaves out: a spread that differs between
layers and between coupling and ground capacitance.

Skew is now given three ways. *Skew* is the spread of late arrivals, as the
tree builder sees it and as the targets are judged. *Raw* is the latest late
less the earliest early arrival, which adds the 5% derates over the whole
tree. *CRPR* is the worst pair of sinks after removing the pessimism of the
path they share, as a timing path between them sees it.

Fix
---

Two causes were found. The three lane clock gates (``sg13g2_slgcp_1``, drive 1)
drove their gated tree's root buffer over a long wire, which gave 162 ps at its
input. A buffer of drive 4 now stands beside each gate, and the gated tree
hangs below it. The tree builder's transition target was 200 ps, which left
inner buffers of the ``clk_smp_a`` and ``hclk`` trees at 173 and 120 ps. It is
now 110 ps, so that the built trees keep 150 ps on the slow corner's wires.

Results
-------

On the layout of commit ``c4e7561``, from ``make clock-corners`` (func mode;
shift gave the same figures):

========== ======= ======= ========= ========= ========= ============= ==========
Clock      Sinks   Max     Skew      Raw       CRPR      Worst slew    Worst slew
                   (slow)  (slow)    (slow)    (slow)    slow, before  slow/typ/fast
========== ======= ======= ========= ========= ========= ============= ==========
clk_core   5,028   3.014   0.370     0.622     0.551     162 ps        119/74/53
hclk       552     1.943   0.346     0.498     0.403     120 ps        131/83/53
clk_smp_a  168     2.436   0.380     0.576     0.496     173 ps        132/83/53
clk_smp_b  168     2.801   0.359     0.591     0.517     109 ps        109/71/47
========== ======= ======= ========= ========= ========= ============= ==========

Times are in ns. *Before* is the ``71e003a`` layout read with the same check
and parasitics. Targets at slow: insertion 3.5 ns (``clk_core``, ``clk_smp``)
and 2.7 ns (``hclk``), skew 0.6 ns (``clk_core``, ``hclk``) and 0.5 ns
(``clk_smp``). Every pin of every tree met 150 ps at every corner and mode::

   clock corners: passed in func mode at the slow corner
   clock corners: passed in shift mode at the slow corner

The worst slow pins are now the inputs of an SRAM leaf buffer (``clk_core``),
an inner ``hclk`` buffer and an inner ``clk_smp_a`` buffer. The CRPR skew of
``clk_core`` (0.551 ns) is near the 0.6 ns skew target, because the trunk
parts before the regional taps and 5% derates on the 2.4 ns below the split
are not common to a pair in two regions. It is not judged against the target,
since the derates are already part of every setup and hold slack.

Seen to fail: on the ``71e003a`` layout the check failed at slow on six tree
pins of ``clk_core`` and ``clk_smp_a``, with slews of up to 173 ps::

   clock corners: FAIL clk_core: slew 0.162 ns at g_lane[1].u_clock_gate.u_cell/GCLK, beyond its limit of 0.1500 ns
   clock corners: FAIL clk_smp_a: slew 0.173 ns at clkbuf_4_0_0_clk_smp_a/A, beyond its limit of 0.1500 ns

Not checked: the sample clocks' forwarded edges at the pins, which come from
outside the block.
