Pulse warnings of synthesis on resets
=====================================

Every domain of Traunsee-COR leaves reset through a two-flop synchronizer
(``cor_reset_sync``). Its flops are reset by ``arst_n | test_mode`` and its
output is ``stage2 | test_mode``, so that scan test holds every reset inactive.
The core synchronizer drives one registered stage per region
(``region_ready``), whose outputs, again ORed with ``test_mode``, are
``rst_core_elbow_n``, ``rst_core_east_n`` and ``rst_core_north_n``. The
synchronizers of the core and of each capture unit also take an ``hclk`` flop
into their own reset (``soft_reset_q[0]`` and ``capture_hold``). In the AHB
slave, the ``hclk`` ends of the core handshakes are reset by
``handshake_rst_n = rst_n & core_ready_h``, where ``core_ready_h`` is the
synchronized core readiness and the inverted core soft-reset bit.

Synthesis of three lanes on commit ``407991c`` warns 219 times that a change
may make a pulse at a clock, set or reset. It shows 20 of them and counts the
rest, and no option shows more (see the synthesis log excerpt in tools/).
The listing script in ``tools/`` pages through all 219 and checks the total.
They are of two kinds. Seven say that registers meeting in one reset may turn
against each other on one change. The other 212 say that a change reaches a
set or reset and, through a register, turns it back. Sign-off judges neither
reset-domain crossings nor pulse width, so this record gives the disposition.

Groups
------

The registers are named by unit and source line. A warning names a variable
of a unit once, for all instances of that unit.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 6 36

   * - Group
     - Reset net and its sources
     - Registers
     - Warnings
     - Why it cannot pulse wrongly
   * - A, first kind
     - ``handshake_rst_n``, from ``u_hclk_reset.stage2``,
       ``u_ready_sync.stage2`` and ``soft_reset_q[0]``, all on ``hclk``
     - ``cor_ahb_slave``: ``arm_toggle_q``, ``host_owns``, ``handoff_last``,
       ``release_toggle_q``, ``count_last`` (lines 84 to 91), and ``cor_sync``
       ``stage1``, ``stage2`` of ``u_applied_sync``, ``u_handoff_sync``,
       ``u_count_sync``
     - 7
     - An AND of three flop outputs, so no false assertion. The one pulse is a
       release runt on an edge where readiness rises and the soft-reset bit
       is set, harmless to flops in reset.
   * - B1, second kind
     - ``rst_hclk_n`` (``u_hclk_reset``) and ``rst_smp_a_keep_n``,
       ``rst_smp_b_keep_n`` (``u_keep_reset``), synchronizers reset by
       ``por_n`` alone
     - ``cor_ahb_slave`` register file and data phase (lines 71 to 80, 94 to
       102), loss monitors of ``cor_clock_reset`` for both antennas (92, 94,
       95, 97), ``cor_capture`` word count, Gray words, alive and stamp
       (13 to 18, 42, 110, 111, 128, 153)
     - 38
     - ``test_mode`` is 0 in functional mode and each net is then one flop.
       A change of ``test_mode`` moves each net once.
   * - B2, second kind
     - ``core_sync_rst_n`` (``u_core_reset``, reset by ``por_n`` and
       ``soft_reset_q[0]``), then ``region_ready[2:0]`` and the three regional
       resets
     - ``region_ready``, ``core_stop``, ``core_stop_ack``, ``core_ready`` of
       ``cor_clock_reset``, and ``cor_timebase`` (31), ``cor_bank_arbiter``
       (10), ``cor_read_xbar`` (2), ``cor_lane`` (36), ``cor_lane_fetch`` (11),
       ``cor_lane_correlator`` (28), ``cor_dump`` (39), ``cor_sync``
       ``stage1``, ``stage2`` of every other synchronizer
     - 163
     - As B1. The regional stage releases on a ``clk_core`` edge, which
       sign-off's recovery and removal checks time.
   * - B3, second kind
     - ``rst_smp_a_n``, ``rst_smp_b_n`` (``u_capture_reset``, reset by
       ``por_n`` and ``capture_hold``)
     - ``cor_capture``: ``wr_en``, ``wr_row``, ``wr_data``, ``data_pin``,
       ``valid_pin``, ``storing``, ``second_half``, ``first_half``,
       ``capture_running``
     - 9
     - As B1. The ``hclk`` flop in the synchronizer's own reset cannot rise
       as ``por_n`` rises.
   * - B4, second kind
     - ``flop_rst_n`` of all six synchronizers
     - ``cor_reset_sync``: ``stage1``, ``stage2``
     - 2
     - As B3. A runt of the synchronizer's own reset reaches at most
       ``stage1``, which the reset clears before ``stage2`` samples it.
   * - Clock gates
     - ``lane_clk`` of the three ``sg13g2_slgcp_1``
     - none
     - 0
     - No warning names them. The cell is the library's latch-based
       integrated clock gate.

The warnings of the second kind name ``clk_core`` as the changing input in 172
cases and ``test_mode`` in 40, also where the registers run on a sample clock
and the change starts at an ``hclk`` flop. Copies of the RTL show what they
rest on. Each copy was read and linked by a copy of ``tools/synth.tcl`` that stops
before the build, whose list for the sources equals that of the full run:

============================================================== ========
Copy of the RTL                                                Warnings
============================================================== ========
as committed                                                   219
the three clock gates replaced by wires                        219
``region_ready`` without the ``test_mode`` OR                  219
core synchronizer reset by ``por_n`` alone                     219
both synchronizers with an ``hclk`` flop reset by ``por_n``    217
the same and the clock gates replaced by wires                 217
``cor_reset_sync`` flops reset by ``arst_n`` alone             181
``cor_reset_sync`` output ``stage2`` alone                     181
``cor_reset_sync`` without ``test_mode`` at both places        7
============================================================== ========

The last copy leaves exactly the seven of group A, which then name ``hclk``.
Every warning of the second kind therefore comes from ``test_mode`` reaching a
reset pin twice, through the OR at a synchronizer's output and through the
reset of its flops, and none from the clock gates. B4 goes only where a
synchronizer's own reset holds an ``hclk`` flop, which the flop's reset by
``rst_hclk_n`` ties back to ``test_mode``.

Handshake ends (group A)
------------------------

In functional mode ``handshake_rst_n`` equals ``u_hclk_reset.stage2 &
u_ready_sync.stage2 & !soft_reset_q[0]`` in every register state, which the
proof below shows. If an AND of flop outputs is high before and after an edge,
each input was high at both times and none changed, so the net cannot dip and
never asserts falsely. It asserts when an input falls, on an ``hclk`` edge or
with ``por_n``, and stays low for at least an ``hclk`` period.

The only pulse left is a release runt. On an edge where readiness rises and a
new soft-reset bit lands, the net may go high for the skew between the two
flops and fall again. This happens in normal use: the bench saw it 20 to 34
times in 400 soft resets that keep the interface's minimum of four ``hclk``
cycles, and the proof tool reached it 11 steps after power-on. The runt starts
after the edge by a clock-to-output delay, which the removal check on these
reset pins covers, and ends long before the next edge. The slow Liberty of
``sg13g2_dfrbpq_1`` and ``sg13g2_sdfrbpq_1`` limits the width of a low pulse
on ``RESET_B`` only (0.17 ns to 4.14 ns over its transition index). The flops
were in reset before the edge and see no clock edge during the runt, so they
keep their reset values. The disposition therefore does not rest on the two
sources never turning against each other.

The opposite case, readiness falling on the edge where the bit clears, needs a
soft reset of two cycles. Readiness falls two edges after the bit is set, so a
soft reset of four cycles or more always clears it later. The bench fails on
such an edge within the interface and saw none in 8 seeds. In test mode the
net is 1.

``test_mode`` groups (B1 to B4)
-------------------------------

``test_mode`` is held at 0 by case analysis in the functional constraints and
is static by *Traunsee-COR interface*. With it at 0, every reset pin of the
design is one flop output, and each synchronizer's own reset is ``por_n``, or
``por_n`` and one inverted ``hclk`` flop (proved below). A flop output changes
once per edge of its clock, so it cannot glitch, and each assertion lasts at
least a clock period. The bench checked every assertion of the ten reset nets
against the shortest period. With ``test_mode`` at 1 every reset is inactive
(proved), so nothing can pulse in test mode.

When ``test_mode`` changes, both of its paths carry it in one polarity. A rise
releases the synchronizer flops, which changes no flop, and forces the outputs
high. A fall can only clear the flops, which pulls the outputs low as well.
Each net therefore moves once, which the bench checks on 20 exits from test
mode with ``por_n`` low.

The ``hclk`` flop in the core and capture synchronizers' own reset is itself
reset by ``rst_hclk_n``. It is 0 when ``por_n`` rises and can rise only after
the ``hclk`` synchronizer has released, two edges later, so the pair cannot
make a runt at power-on. If ``por_n`` falls on the edge where the flop clears,
a runt of the synchronizer's reset can reach ``stage1`` at most, and the reset
clears ``stage1`` again before ``stage2`` samples it. The regional stage
releases on a ``clk_core`` edge like any synchronous release, and sign-off
times it. The record *Release 1.0*, section *Worst paths*, gives +1.651 ns
recovery at the slow corner from ``region_ready[0]`` and +0.136 ns removal at
the fast corner into ``region_ready[1]``.

Proof and bench
---------------

``tests/resets`` holds a proof and a unit bench of ``cor_clock_reset`` and
``cor_ahb_slave`` as the top connects them. ``bash tests/resets/run.sh [SEED]``
runs both in about 2 s and prints ``RESETS PASS`` or ``RESETS FAIL``, and
``bash tests/resets/plant.sh`` runs 11 planted faults in about 20 s. Both
write below ``build/resets`` unless ``RESETS_BUILD_DIR`` and
``RESETS_PLANT_BUILD`` name other folders.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - What it shows
     - Where it runs
   * - 13 assertions, k-induction in SymbiYosys with every input and register
       free
     - In functional mode each reset net equals its one flop, the handshake
       net equals the AND of its three flops, and each synchronizer's own
       reset equals ``por_n`` or ``por_n & !flop``. In test mode every reset
       net and the handshake net are 1.
     - ``resets_formal.sv``, ``resets_check.v``
   * - Two covers from power-on in functional mode, depth 40
     - The handshake sources rise together (step 11) and fall together
       (step 13), the latter with a soft reset shorter than the interface
       allows
     - ``resets_cover.v``
   * - Handshake net in simulation
     - Changes only on an ``hclk`` edge, a ``por_n`` or a ``test_mode`` change.
       Stays low at least 20 ns. Stays high only while its sources hold.
       Never high while the core is in reset, and no common fall of its
       sources, within the interface's minimum. Common rises counted and
       required above 0.
     - ``resets_tb.sv``
   * - Ten reset nets in simulation
     - No assertion shorter than 7.4 ns (the jittered core period). All high
       in test mode, and one change each, ending low, on leaving test mode
       under ``por_n``.
     - ``resets_tb.sv``

The bench runs 400 core soft resets of 4 to 12 ``hclk`` cycles (a quarter of
them with capture soft resets), a sample clock stopped for 160 ns every 50
resets, 200 core soft resets of 1 to 3 cycles, 20 ``por_n`` pulses during soft
resets and 20 test-mode entries and exits. The core and sample clocks are
jittered so that their edges slide across ``hclk``, and the core ends of the
toggles move at random while the core is out of reset.

Results of ``bash tests/resets/run.sh 1`` to ``8`` (each passed):

============================================================ ========= =====
Count, per run                                               Seed 1    Seeds 1 to 8
============================================================ ========= =====
handshake net changes                                        1,396     1,362 to 1,396
sources rising together, within the interface                30        20 to 34
sources falling together, within the interface               0         0
sources rising together, soft resets of 1 to 3 cycles        7         7 to 21
sources falling together, soft resets of 1 to 3 cycles       71        59 to 71
cycles released with the core in reset, within the interface 0         0
the same, soft resets of 1 to 3 cycles                       74        55 to 75
zero-width release runts shown by the simulator              0         0
============================================================ ========= =====

In seed 1 the regional resets and ``core_sync_rst_n`` asserted 643 times each,
``rst_smp_a_n`` 156 and ``rst_smp_b_n`` 138 times, and ``rst_hclk_n`` and the
keep resets 41 times each. The simulator runs without delays, so it showed no
runt, and the runt is argued from timing above.

Each check was seen to fail. ``bash tests/resets/plant.sh 1`` printed
``PLANT PASS`` with every fault caught:

======================= ============================================== =========================================
Fault                   Change                                         Failed checks
======================= ============================================== =========================================
handshake_alone         ``handshake_rst_n = rst_n``                    AND proof, sources changed while high,
                                                                       released with the core in reset
ready_unsynchronized    ``core_ready_h`` from the raw ``core_ready``   AND proof, change away from ``hclk``
handshake_clocked       handshake net ANDed with ``hclk`` after a      AND proof, low for 10 ns, change away
                        loss interrupt                                 from ``hclk``
sync_first_stage        synchronizer output from ``stage1``            four single-flop proofs, AND proof
region_swap             east region from ``region_ready[2]``           region proof
region_clocked          north region ORed with ``clk_core``            region proof, north asserted 3.7 ns
sync_test_inverted      synchronizer flops reset by ``!test_mode``     four flop-reset proofs, test-mode proof,
                                                                       two changes on leaving test mode
region_test_xor         elbow region XOR ``test_mode``                 test-mode proof, nets low in test mode
ready_test_blocked      ``core_ready_h`` ANDed with ``!test_mode``     handshake test-mode proof, test-mode check
soft_bit_dead           core soft-reset bit never written              both covers unreached, both counts 0
soft_reset_short        bench with soft resets of 1 to 12 cycles       common fall, released with the core
                        (``+spec_hold=1``)                             in reset
======================= ============================================== =========================================

The listing script failed as it must when a wrapper around synthesis dropped
one warning from its output: the page that should have shown it counted 218
against 219.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - Result
   * - ``make synth SYNTH_DIR=build/sv265``
     - 8 s, 20 warnings shown and 199 counted, the same lines as
       ``build/synth/synth.log``
   * - Synthesis with its run record, in ``build/sv265/record``
     - 219 warnings of this kind in the record's counts, 223 warnings in all
   * - ``python3 tools/pulse_warnings.py --out build/sv265/list``
     - 27 runs in 2 min 59 s, 219 of 219 listed
   * - The same with a copy of the synthesis script that stops before the
       build, on the sources and on the copies of the RTL above
     - The same list for the sources, and the counts of the table in
       *Groups* for the copies
   * - ``RESETS_BUILD_DIR=build/sv265/resets bash tests/resets/run.sh N``
     - ``RESETS PASS`` for N = 1 to 8, about 2 s each
   * - ``RESETS_PLANT_BUILD=build/sv265/resets_plants bash tests/resets/plant.sh 1``
     - ``PLANT PASS``, 11 of 11 caught, 20 s

All runs used 4 threads, in ``/var/cache/traunsee/build/sv265``.

Open points
-----------

No group needs an RTL change for sign-off. Two points rest on use:

* A core soft reset shorter than four ``hclk`` cycles, which the interface
  forbids, releases the handshake ends for one cycle while the core is still
  in reset (one-cycle resets), or makes readiness and the bit fall together
  (two-cycle resets). Nothing went wrong in the bench, because the core ends
  of the toggles are 0 in reset. If the hardware is to hold without that rule,
  a functional ECO of ``cor_ahb_slave`` can take the handshake reset from one
  ``hclk`` flop (``handshake_ready``, reset by ``rst_n``), which
  ``soft_reset_next[0]`` clears and a rising ``core_ready_h`` sets, with
  ``handshake_rst_n = handshake_ready | test_mode`` and ``test_mode`` as a new
  port. A copy of the RTL with this change lists no warning of the first kind.
  Its handshake registers and the two new flops join group B1 instead (221
  warnings in all). The change was not simulated.
* Leaving test mode with ``por_n`` high lets a synchronizer that scan left at
  ``stage1 = 1``, ``stage2 = 0`` release on the next clock edge, a low pulse
  that can be shorter than the cells' minimum. *Traunsee-COR integration
  notes*, section *Scan*, should require that ``test_mode`` changes only while
  ``por_n`` is low, with ``por_n`` held low 100 ns after it falls.

Not checked:

* No simulation with delays. The runt argument rests on the removal checks of
  sign-off and on the cells' Liberty.
* The covers leave the bus free, so only the bench shows the common rise
  within the interface. The bench ran 8 seeds.
* The bench loads no scan data, leaves ``clk_core`` running, and leaves test
  mode only under ``por_n``.
* Why the warnings name ``clk_core`` for changes that start elsewhere is not
  explained by the tool's manual. The copies of the RTL above show what they
  depend on.
* The synthesized netlist was not looked at for these nets beyond the
  equivalence check that the release runs pass.
