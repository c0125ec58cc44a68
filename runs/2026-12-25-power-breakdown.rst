Power breakdown of release 1.1 under the workload
===================================================

This record splits the 62.907 mW that the sign-off gives for the final layout
of release 1.1 (``power_mw``, workload run at the typical corner) by group and
by unit, and measures how often each register bank of the 1.1 RTL changes in
the same workload run. It is the first step of a respin that adds fine clock
gating, and it ends with an estimate of what gating each bank would save.

Two runs made the figures. Every table names the one it comes from.

.. list-table::
   :header-rows: 1

   * - Run
     - What it gives
   * - Sign-off run of release 1.1 (``signoff/traunsee_cor_eco.toml``, results
       in ``/var/cache/traunsee/r5_build/signoff/eco``)
     - ``power/instances.tsv`` (power of every instance), ``layout/final.v``,
       ``activity/activity.tcl`` and ``report.json``
   * - Simulation run of 2026-12-25, ``tests/power/run.sh`` on the RTL of
       commit ``7c8b75c``
     - change fraction of every register bank, clock gate enables and SRAM
       port enables, in ``build/power_activity/activity.json``

How the power is split
----------------------

``flow/power_breakdown.py`` reads the power folder of a sign-off run, the
final netlist and the Liberty files that the sign-off's ``power.tcl`` names.
The clock of a cell is found by tracing each clock pin back through buffers,
inverters and the clock gates (``sg13g2_slgcp_1``) to a clock port. Every
buffer and inverter met on the way belongs to that clock's tree, and those
between a lane gate and its registers are counted apart. The clock trees and
gates add up to 17.292 mW, which is the sign-off's ``clock_power_mw``, and
the registers, logic and macros give its sequential, combinational and macro
figures.

A cell whose name keeps the hierarchy (registers, macros, the lane gates and
the tie cells of the macros) goes to that unit. Every other cell, which
includes each clock buffer, is shared among the units of the registers,
macros and gates that it reaches through logic or through the clock tree, in
proportion to how many of them each unit holds. The reset, scan-enable and
clock trees are shared out the same way. A lane gate goes to its lane. Cells
that reach no register, macro or gate go to the top-level glue. These are the
output buffers of ``hrdata``, ``hreadyout``, ``hresp``, ``irq``,
``core_stop_ack`` and ``scan_out``, and the logic that feeds them alone.

.. list-table:: Power by group (sign-off run of release 1.1)
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share (%)
   * - Clock tree, clk_core
     - 6.196
     - 9.8
   * - Clock tree, clk_core, behind the lane gates
     - 9.450
     - 15.0
   * - Clock tree, hclk
     - 0.561
     - 0.9
   * - Clock tree, clk_smp_a
     - 0.478
     - 0.8
   * - Clock tree, clk_smp_b
     - 0.593
     - 0.9
   * - Clock gates
     - 0.014
     - 0.0
   * - Registers, clk_core
     - 9.579
     - 15.2
   * - Registers, clk_core, behind the lane gates
     - 18.898
     - 30.0
   * - Registers, hclk
     - 1.192
     - 1.9
   * - Registers, clk_smp_a
     - 0.505
     - 0.8
   * - Registers, clk_smp_b
     - 0.534
     - 0.8
   * - Combinational, logic gates
     - 4.742
     - 7.5
   * - Combinational, buffers and inverters
     - 2.181
     - 3.5
   * - Combinational, tie cells
     - 0.000
     - 0.0
   * - SRAM, ring banks
     - 7.693
     - 12.2
   * - SRAM, dump buffers
     - 0.292
     - 0.5
   * - Fill, tap and antenna cells
     - 0.000
     - 0.0
   * - Total
     - 62.907
     - 100.0

.. list-table:: Power by unit in mW (sign-off run of release 1.1)
   :header-rows: 1

   * - Unit
     - Registers
     - Combinational
     - Clock tree
     - Clock gates
     - SRAM
     - Total
   * - u_capture_a
     - 0.493
     - 0.108
     - 0.321
     - 0.000
     - 0.000
     - 0.921
   * - u_capture_b
     - 0.521
     - 0.114
     - 0.530
     - 0.000
     - 0.000
     - 1.166
   * - u_arbiter_a
     - 1.219
     - 0.043
     - 0.974
     - 0.000
     - 0.000
     - 2.236
   * - u_arbiter_b
     - 1.211
     - 0.046
     - 1.145
     - 0.000
     - 0.000
     - 2.402
   * - u_xbar_a
     - 0.794
     - 0.095
     - 0.279
     - 0.000
     - 0.000
     - 1.168
   * - u_xbar_b
     - 0.858
     - 0.138
     - 0.542
     - 0.000
     - 0.000
     - 1.538
   * - g_lane[0].u_lane
     - 7.081
     - 1.922
     - 3.246
     - 0.005
     - 0.000
     - 12.253
   * - g_lane[1].u_lane
     - 7.086
     - 1.879
     - 3.874
     - 0.005
     - 0.000
     - 12.843
   * - g_lane[2].u_lane
     - 7.063
     - 1.984
     - 3.643
     - 0.005
     - 0.000
     - 12.695
   * - u_dump
     - 1.437
     - 0.124
     - 0.899
     - 0.000
     - 0.000
     - 2.461
   * - u_ahb
     - 1.136
     - 0.011
     - 0.507
     - 0.000
     - 0.000
     - 1.654
   * - u_timebase
     - 1.657
     - 0.036
     - 0.872
     - 0.000
     - 0.000
     - 2.565
   * - u_clock_reset
     - 0.152
     - 0.002
     - 0.145
     - 0.000
     - 0.000
     - 0.300
   * - ring banks
     - 0.000
     - 0.406
     - 0.220
     - 0.000
     - 7.693
     - 8.319
   * - dump buffers
     - 0.000
     - 0.004
     - 0.081
     - 0.000
     - 0.292
     - 0.376
   * - top-level glue
     - 0.000
     - 0.010
     - 0.000
     - 0.000
     - 0.000
     - 0.010
   * - fill, tap and antenna cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 30.708
     - 6.922
     - 17.278
     - 0.014
     - 7.985
     - 62.907

The three lanes take 37.8 mW, 60% of the block. Their registers alone take
21.2 mW, and the two accumulator banks of the correlators take 6.0 mW of
that. The ring banks take 7.7 mW and the dump buffers 0.3 mW.

How the activity is measured
----------------------------

``tests/power/run.sh`` builds the locked bench on an RTL folder in Verilator,
because the sign-off computes its activity in Verilator too, and runs
``+test=workload +period_ns=7.5``. Verilator first writes the elaborated tree
of the design (``--json-only``). ``tests/power/activity.py probe`` takes from
it every variable loaded in an edge-triggered process of the RTL, with its
width and sensitivity, and every instance of ``cor_clock_gate`` and
``cor_sram_2p``. It writes a probe module that is bound into the block and
writes a VCD of exactly these signals. ``activity.py count`` streams the VCD.

A bank is an RTL register variable without its bit indices, and the banks of
the three lanes are reported once with their lane count. Its change fraction
is the share of its root clock's rising edges at which its value changes,
which is a lower bound on the share in which it loads. A clock gate's enable
and an SRAM port's enable are sampled ahead of each rising edge of their
clock. A write port moves a word at every enabled edge. A ring read is taken
by the arbiter's ``read_valid`` one cycle after the enable, and a dump read by
the AHB data phase (``data_read_buffer`` with ``data_buffer_index``).

The whole run is the main window, because the sign-off's activity covers the
whole run too. The bench does not print the bounds of the ``lane_msps``
figure, so its span is taken from the notes of records 3 and 6 and is given
as a second window.

.. list-table:: Windows (simulation run)
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - clk_core edges
     - hclk edges
     - clk_smp_a edges
     - clk_smp_b edges
   * - Whole run
     - 0
     - 223,825
     - 29,837
     - 11,192
     - 14,322
     - 14,317
   * - Records 3 to 6
     - 130,715
     - 223,615
     - 12,387
     - 4,645
     - 5,945
     - 5,943

The sign-off counted 29,836 clk_core periods in its own run of the same test.
The three lane gates are enabled at 99.70% of the clk_core edges over the
whole run and at every edge of the second window. The RTL holds 294 banks of
5,932 bits, and every one of the 5,896 registers of the netlist falls in one
of them. Synthesis removed the other 36 bits (the low bits of ``req_word`` in
the lane fetch units, for example).

Register banks
--------------

The table lists the 46 banks of 0.1 mW or more, sorted by power. The other
248 banks take 5.767 mW in 1,222 bits. ``python3 flow/power_breakdown.py
POWER_FOLDER --activity activity.json`` prints all of them.

.. list-table:: Register banks of 0.1 mW or more (power from the sign-off run, change from the simulation run)
   :header-rows: 1

   * - Bank
     - Bits
     - Clock
     - Change
     - Power (mW)
     - Saving, leaves (mW)
     - Saving, tree (mW)
     - Candidate
   * - ``g_lane[*].u_lane.u_correlator.half_im``
     - 184 x 3
     - clk_core (lane gate)
     - 0.901
     - 3.011
     - 0.317
     - 0.403
     - 
   * - ``g_lane[*].u_lane.u_correlator.half_re``
     - 184 x 3
     - clk_core (lane gate)
     - 0.901
     - 2.991
     - 0.315
     - 0.401
     - 
   * - ``g_lane[*].u_lane.u_fetch_b.buffer``
     - 128 x 3
     - clk_core (lane gate)
     - 0.225
     - 1.781
     - 1.768
     - 2.246
     - yes
   * - ``g_lane[*].u_lane.u_fetch_a.buffer``
     - 128 x 3
     - clk_core (lane gate)
     - 0.225
     - 1.775
     - 1.765
     - 2.243
     - yes
   * - ``g_lane[*].u_lane.u_correlator.history``
     - 32 x 3
     - clk_core (lane gate)
     - 0.901
     - 0.843
     - 0.045
     - 0.060
     - 
   * - ``u_xbar_b.word_data``
     - 96
     - clk_core
     - 0.810
     - 0.828
     - 0.142
     - 0.171
     - 
   * - ``u_ahb.model``
     - 384
     - hclk
     - 0.002
     - 0.823
     - 1.026
     - 1.202
     - yes
   * - ``g_lane[*].u_lane.delay``
     - 45 x 3
     - clk_core (lane gate)
     - 0.600
     - 0.781
     - 0.338
     - 0.425
     - 
   * - ``u_xbar_a.word_data``
     - 96
     - clk_core
     - 0.864
     - 0.764
     - 0.097
     - 0.118
     - 
   * - ``g_lane[*].u_lane.phase``
     - 32 x 3
     - clk_core (lane gate)
     - 0.901
     - 0.754
     - 0.038
     - 0.053
     - 
   * - ``u_arbiter_a.bank_data``
     - 128
     - clk_core
     - 0.538
     - 0.741
     - 0.369
     - 0.464
     - 
   * - ``u_arbiter_b.bank_data``
     - 128
     - clk_core
     - 0.433
     - 0.723
     - 0.456
     - 0.573
     - yes
   * - ``g_lane[*].u_lane.pending_phase_rate``
     - 32 x 3
     - clk_core
     - 0.000
     - 0.552
     - 0.654
     - 0.809
     - yes
   * - ``g_lane[*].u_lane.pending_phase``
     - 32 x 3
     - clk_core
     - 0.000
     - 0.549
     - 0.652
     - 0.807
     - yes
   * - ``g_lane[*].u_lane.pending_delay``
     - 32 x 3
     - clk_core
     - 0.000
     - 0.548
     - 0.651
     - 0.806
     - yes
   * - ``g_lane[*].u_lane.pending_delay_rate``
     - 32 x 3
     - clk_core
     - 0.000
     - 0.547
     - 0.650
     - 0.805
     - yes
   * - ``g_lane[*].u_lane.delay_rate``
     - 32 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.534
     - 0.637
     - 0.791
     - yes
   * - ``g_lane[*].u_lane.phase_rate``
     - 32 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.503
     - 0.605
     - 0.759
     - yes
   * - ``g_lane[*].u_lane.header_phase``
     - 32 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.492
     - 0.595
     - 0.749
     - yes
   * - ``g_lane[*].u_lane.header_delay``
     - 32 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.463
     - 0.565
     - 0.719
     - yes
   * - ``g_lane[*].u_lane.step_count``
     - 19 x 3
     - clk_core (lane gate)
     - 0.901
     - 0.333
     - -0.002
     - 0.007
     - 
   * - ``g_lane[*].u_lane.position_a``
     - 18 x 3
     - clk_core (lane gate)
     - 0.901
     - 0.302
     - -0.006
     - 0.003
     - 
   * - ``g_lane[*].u_lane.position_b``
     - 18 x 3
     - clk_core (lane gate)
     - 0.901
     - 0.300
     - -0.006
     - 0.003
     - 
   * - ``g_lane[*].u_lane.tick_index``
     - 18 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.294
     - 0.334
     - 0.420
     - yes
   * - ``u_dump.start_seen``
     - 54
     - clk_core
     - 0.001
     - 0.288
     - 0.355
     - 0.442
     - yes
   * - ``g_lane[*].u_lane.record_start``
     - 18 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.288
     - 0.328
     - 0.415
     - yes
   * - ``g_lane[*].u_lane.u_fetch_b.next_word``
     - 16 x 3
     - clk_core (lane gate)
     - 0.225
     - 0.238
     - 0.197
     - 0.256
     - yes
   * - ``g_lane[*].u_lane.u_fetch_a.next_word``
     - 16 x 3
     - clk_core (lane gate)
     - 0.225
     - 0.237
     - 0.196
     - 0.255
     - yes
   * - ``g_lane[*].u_lane.u_correlator.sample_b_1``
     - 8 x 3
     - clk_core (lane gate)
     - 0.897
     - 0.223
     - -0.018
     - -0.015
     - 
   * - ``g_lane[*].u_lane.u_correlator.sample_a_1``
     - 8 x 3
     - clk_core (lane gate)
     - 0.897
     - 0.218
     - -0.019
     - -0.015
     - 
   * - ``g_lane[*].u_lane.u_correlator.rotated_im_2``
     - 8 x 3
     - clk_core (lane gate)
     - 0.878
     - 0.217
     - -0.014
     - -0.009
     - 
   * - ``g_lane[*].u_lane.u_correlator.rotated_re_2``
     - 8 x 3
     - clk_core (lane gate)
     - 0.878
     - 0.214
     - -0.014
     - -0.010
     - 
   * - ``u_dump.capture_data``
     - 32
     - clk_core
     - 0.015
     - 0.151
     - 0.182
     - 0.232
     - yes
   * - ``u_dump.wr_data``
     - 32
     - clk_core
     - 0.015
     - 0.150
     - 0.180
     - 0.231
     - yes
   * - ``g_lane[*].u_lane.u_fetch_b.req_word``
     - 16 x 3 (30)
     - clk_core (lane gate)
     - 0.225
     - 0.147
     - 0.106
     - 0.144
     - yes
   * - ``g_lane[*].u_lane.u_fetch_a.req_word``
     - 16 x 3 (30)
     - clk_core (lane gate)
     - 0.225
     - 0.147
     - 0.106
     - 0.143
     - yes
   * - ``g_lane[*].u_lane.u_correlator.history_valid``
     - 8 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.140
     - 0.135
     - 0.173
     - yes
   * - ``g_lane[*].u_lane.gaps_seen_a``
     - 8 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.137
     - 0.132
     - 0.171
     - yes
   * - ``g_lane[*].u_lane.gaps_seen_b``
     - 8 x 3
     - clk_core (lane gate)
     - 0.000
     - 0.137
     - 0.132
     - 0.171
     - yes
   * - ``u_capture_b.wr_data``
     - 32
     - clk_smp_b
     - 0.498
     - 0.118
     - 0.053
     - 0.096
     - yes
   * - ``u_capture_a.wr_data``
     - 32
     - clk_smp_a
     - 0.498
     - 0.115
     - 0.055
     - 0.089
     - yes
   * - ``u_arbiter_b.pending_row``
     - 24
     - clk_core
     - 0.147
     - 0.113
     - 0.113
     - 0.146
     - yes
   * - ``g_lane[*].u_lane.u_correlator.quant_a_2``
     - 4 x 3
     - clk_core (lane gate)
     - 0.791
     - 0.112
     - -0.020
     - -0.016
     - 
   * - ``u_arbiter_a.pending_row``
     - 24
     - clk_core
     - 0.160
     - 0.111
     - 0.109
     - 0.141
     - yes
   * - ``u_dump.short_last``
     - 18
     - clk_core
     - 0.000
     - 0.103
     - 0.116
     - 0.145
     - yes
   * - ``u_timebase.ref_base``
     - 18
     - clk_core
     - 0.000
     - 0.102
     - 0.116
     - 0.145
     - yes

.. list-table:: SRAM ports (simulation run)
   :header-rows: 1

   * - Macro
     - Port
     - Clock
     - Kind
     - Enabled, whole run
     - Moved, whole run
     - Enabled, records 3 to 6
     - Moved, records 3 to 6
   * - ring bank A, 4 banks
     - a_en
     - clk_smp_a
     - write
     - 0.1245 to 0.1246
     - 0.1245 to 0.1246
     - 0.1250 to 0.1251
     - 0.1250 to 0.1251
   * - ring bank A, 4 banks
     - b_en
     - clk_core
     - read
     - 0.1689 to 0.1690
     - 0.1689 to 0.1690
     - 0.1860 to 0.1862
     - 0.1860 to 0.1862
   * - ring bank B, 4 banks
     - a_en
     - clk_smp_b
     - write
     - 0.1245
     - 0.1245
     - 0.1249 to 0.1250
     - 0.1249 to 0.1250
   * - ring bank B, 4 banks
     - b_en
     - clk_core
     - read
     - 0.1690
     - 0.1690
     - 0.1860 to 0.1861
     - 0.1860 to 0.1861
   * - ``g_dump[0].u_buffer``
     - a_en
     - clk_core
     - write
     - 0.0088
     - 0.0088
     - 0.0107
     - 0.0107
   * - ``g_dump[0].u_buffer``
     - b_en
     - hclk
     - read
     - 0.0236
     - 0.0236
     - 0.0284
     - 0.0282
   * - ``g_dump[1].u_buffer``
     - a_en
     - clk_core
     - write
     - 0.0066
     - 0.0066
     - 0.0053
     - 0.0053
   * - ``g_dump[1].u_buffer``
     - b_en
     - hclk
     - read
     - 0.0177
     - 0.0177
     - 0.0142
     - 0.0144

Every SRAM port is enabled only in the cycles in which it moves a word. The
two counts of a port differ by one edge at most, from a read that straddles
the end of a window.

Saving from clock gating
------------------------

The saving of gating one bank is estimated as

   saving = bits x (E_pin + E_tree) x f_clock x (c - l) - n x (P_gate + P_driver)

where ``l`` is the change fraction of the bank, ``c`` the share of root clock
edges that reach it today (0.997 behind the lane gates, 1 elsewhere) and ``n``
the number of gates, one for each instance of the bank. ``E_pin`` is the
bank's own internal power in the power table, divided by its bits, the clock
frequency and ``c``. This counts the small internal power of data changes as
clock-pin energy, so it overstates the saving slightly. For the candidates it
lies between 34 and 50 fJ, and registers whose D and Q pins never toggle give
42.7 fJ on clk_core. ``E_tree`` is the power of the clock's tree divided by
its sinks and its frequency. Gating at the bank stops only the leaf buffers
and wires below the gate, so the estimate is given with the leaf buffers
alone (``E_leaf``) as well. ``P_gate`` is the mean power of the three lane
gates, and ``P_driver`` the mean power of a leaf buffer of that clock.

.. list-table:: Energies of the estimate (sign-off run of release 1.1)
   :header-rows: 1

   * - Clock
     - Sinks
     - Tree (mW)
     - Leaf buffers (mW)
     - E_tree (fJ)
     - E_leaf (fJ)
     - P_gate + P_driver (uW)
   * - clk_core
     - 5,028
     - 15.646
     - 7.535
     - 23.3
     - 11.2
     - 4.8 + 8.9
   * - hclk
     - 552
     - 0.561
     - 0.306
     - 20.3
     - 11.1
     - 4.8 + 3.3
   * - clk_smp_a
     - 168
     - 0.478
     - 0.124
     - 44.4
     - 11.5
     - 4.8 + 3.6
   * - clk_smp_b
     - 168
     - 0.593
     - 0.134
     - 55.1
     - 12.4
     - 4.8 + 4.8

The candidates are the banks of at least 8 bits with a change fraction under
0.5 over the whole run: 71 banks with 3,217 bits and 14.563 mW of register
power. Gating them saves 15.0 mW with the leaf buffers alone and 19.2 mW with
the whole tree's share, out of 62.907 mW. The largest items are the two fetch
buffers of each lane (3.5 mW with the leaves), the lane model registers
(``pending_*``, ``delay_rate``, ``phase_rate``, ``header_*``, 5.0 mW), the AHB
model registers (1.0 mW) and the dump and time base stamps. The 41 candidates
below 0.1 mW add 2.0 mW of that.

What gating cannot save:

* Banks that change in half the cycles or more (51 banks, 2,215 bits,
  13.814 mW), chiefly the correlator accumulators, history and rotator
  stages, the lane phase, position and step counters, the crossbar words and
  the capture input flops. They load in nearly every cycle.
* Banks under 8 bits, whose gate costs about what it saves (172 banks, 464
  bits, 2.332 mW, 0.09 mW by the model).
* The SRAMs, because every port is enabled only when it moves a word. Their
  Liberty still charges 0.50 pJ on an idle edge of a write port and 0.30 pJ
  on a read port, about 0.65 mW for all ten macros at the measured enables,
  before the cost of 20 gates.
* The combinational logic (6.922 mW) and the clock trunk above the leaves
  (8.1 mW on clk_core).

Commands
--------

::

   git archive 7c8b75c rtl model tb design.json | tar -x -C DIR
   bash tests/power/run.sh DIR
   python3 flow/power_breakdown.py /var/cache/traunsee/r5_build/signoff/eco/power \
       --activity build/power_activity/activity.json

The build took 364 s with 4 jobs, the workload ran in 2 s and wrote a trace
of 111 MB, and the count took 7 s. The breakdown takes 4 s.

Checks on bad input
-------------------

Each check was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``instances.tsv`` cut in the middle of a line
     - ``instances.tsv:219734: 2 fields, 6 expected``, exit 1
   * - ``instances.tsv`` cut after 199,999 instances
     - ``43489 netlist instances have no power``, exit 1
   * - ``power_mw`` set to 63.2 in a copy of ``report.json``
     - ``the groups add up to 62.907 mW, more than 0.1% from power_mw 63.200``, exit 1
   * - no VCD
     - ``activity: no trace ...``, exit 1
   * - VCD cut at 50 MB
     - ``ends at 105585000 ps without the end-of-run mark, so it was cut``, exit 1
   * - RTL folder without ``design.json``
     - ``POWER FAIL``, exit 1

Open points
-----------

Verilator 5.046 stops with an internal error in V3Localize when ``--trace``
meets the bench, with ``-fno-localize`` it crashes, and with the bench's file
set to ``tracing_off`` it traces the SRAM models alone. The probe that writes
the VCD itself replaces the simulator's trace for that reason.

The figures are at the typical corner only, and the saving is an estimate
from the power table, not a power run of a gated netlist. It leaves out the
enable logic of new gates and the load-enable multiplexers that gating would
make redundant. The RTL on main was not measured. The rule that maps each
read port to the register that takes its word is written for the 1.1
hierarchy in ``tests/power/activity.py``, and the probe step fails on a
macro that it does not cover.

Goal for the gated revision
---------------------------

The gating plan (the plan, section *Clock gating*) gates 31 of these banks,
2,446 bits with 80 gates, and leaves the correlator, the per-step registers,
the SRAM read-data registers, the capture units and every synchronizer and
handshake ungated. Summed over its banks, the estimate above gives a saving of
11.77 mW with the leaf buffers alone and 14.72 mW with the whole tree's
share, so release 2.0 should draw about 51.1 mW (leaves) and no less than
48.2 mW (tree) on the same workload at the same corner.

The estimate charges each gate one leaf buffer. The gated trees are deeper
than that (a driver beside the gate, a root buffer and leaves), the bank gates
need feed trees of their own, and the trees are balanced with pad buffers, so
the goal leaves 3.9 mW (a third of the leaf estimate) for what the estimate
leaves out:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Estimate for 2.0
     - Goal
   * - ``power_mw`` (workload, typical corner)
     - 62.907
     - 48.2 to 51.1
     - at most 55.0

The goal is 12.6% below release 1.1, beyond the 10% aimed at (56.6 mW), and
stands in ``signoff/traunsee_cor.toml`` from before the gated RTL.
