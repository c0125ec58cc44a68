Release 2.1: the clock-stop fault and the faults beside it
==========================================================

Release 2.1 is the gated design of build 2.0 with six faults of the RTL fixed,
laid out afresh on the floorplan, constraints and clock plan of 2.0 and held
to the ports, pins, pin order and outline of release 1.1 by the ``[frozen]``
check. Build 2.0 was not released, because its bench's ``core_reset`` run
failed on the RTL (record *Release 2.0: bench checks for the gated RTL's
mutants*).

The clock-stop fault
--------------------

After ``CTRL.SOFT_RESET_CORE`` is written while ``clk_core`` is stopped and
``core_stop_req`` falls a few cycles after the clock runs again, no lane took
a model again. The time base ignored every clock event for 15 cycles after its
reset (``settle_count``), so the end of the stop never became a
``clock_event``. Each lane had set its ``stop_seen`` when it saw ``core_stop``
after the reset, only a ``clock_event`` clears it, and it is a term of the
lane's copy deferral.

The fix (commit ``5a22b97``) keeps the 15 cycles for ticks, as *Traunsee-COR
interface*, section *Epoch ticks and the time base*, specifies, never masks
the end of a stop, and masks the held and restart events only for the 3 cycles
in which their synchronizers fill. The end of a stop cannot be false after a
reset, because ``stop_seen`` starts from 0 and only a stop seen after the reset
can end. The ``core_reset`` run gained two steps: the request's fall swept over
edges 1 to 24 of the restarted clock, with every lane armed and its next
integration checked after each, and a second stop request raised after edges 4
to 20. On the RTL of build 2.0 the sweep fails at edge 4::

   [   900.835 us] BENCH FAIL: lane 0: ARMED did not clear

Edges 1 to 3 pass there, because the core is still in reset and never sees
the stop. On the fixed RTL the run passes, with 40 records checked.

Windows after a reset, and the other faults
-------------------------------------------

Every window after a reset in the RTL, and every event that can fall inside
one, was then listed with a bench case or a worked reason (*Traunsee-COR
design review*, section *Events inside the windows after a reset (release
2.1)*). That search and the answers to the mutant survivors below found five
more faults. Each is fixed, and each has a bench step that fails on the RTL
before its fix:

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix (commit)
     - Bench step, and its failure before the fix
   * - F1: a model whose copy meets a tick's stamp flight is applied at that
       tick
     - copies deferred from the cycle of acceptance (``7f1cf14``)
     - ``ticks``, ``arm_in_stamp_flight``: ``record 10 lane 0 word 0: read
       0x0081000a, model 0x0001000a``
   * - F2: a running sample clock flagged lost at power-on when ``por_n``
       rises 14 to 21 ns after an ``hclk`` edge
     - the first loss after ``por_n`` needs 8 ``hclk`` cycles (``7f1cf14``)
     - ``registers``, ``power_on_offsets``: ``IRQ_STATUS after reset at 15.25
       ns: read 0x00000002`` (7 of 34 offsets)
   * - F3: after a core reset during a stop held past the settling window,
       words from before the reset pass as good
     - the ring start follows the count until it has been read (``7f1cf14``,
       one cycle later in ``ca7e8bf``)
     - ``core_reset``, ``core_reset_view_frozen``: ``lane 0 did not overrun
       on B words from before the core reset``
   * - F4: a lane that joins at a tick ending the others' integration gets
       ``SWITCH`` in place of ``IDLE`` in that record
     - the dump writes ``IDLE`` for a lane that reads as active in its status
       pass (``ca7e8bf``)
     - ``handoff``, ``late_join``: ``record 2 lane 1: idle lane with flags
       0x080``
   * - F5: a lane whose status record is taken in the cycle of a tick's
       ``epoch_valid`` misses that tick
     - the lane starts at that tick, as an idle lane does (``ca7e8bf``)
     - ``workload``, ``restart_at_waiting_tick``: ``record 8 lane 0:
       status-only record (flags 0x100) from an active lane``, and in the
       sweep of ``6978453`` the same for lanes 1 and 2 (section *Sweep of the
       F5 case*)

*Traunsee-COR interface* now states the first view of ``W`` after a core
reset, the first loss after ``por_n``, where the 16 cycles after a core reset
start, that a core reset clears the tick spacing, and that a core reset clears
``core_stop_ack``. The workload run goes on after the catch-up with the
rounds of F5, so the sign-off power figure is taken up to ``FIGURE
workload_end_ns``, which the run prints where it ended before.

Mutant survivors
----------------

The survivors of the second draw of the last record (``--seed 2``), each
answered against the specification. Numbers are those of the draw on the RTL
of build 2.0; the draw on the new RTL keeps the same mutants, some under a
number one lower.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - 101: ``!short_known`` stuck at 0 in ``u_dump.short_new``
     - The compared value is the stamp of the tick that ends the discarded
       integration, not the start of the integration, so the mutant shows
       only when that tick is stamped at A index 0 (mod 2^18). A new step of
       the ``ticks`` run learns the tick latency at each phase of the two
       clocks, plans a tick stamped at index 0 after a core reset and checks
       that ``SHORT_COUNT`` rises by one: ``SHORT_COUNT went from 1 to 1 over
       a discarded integration ended by a tick at A index 0``.
   * - 18: ``!waiting || grant`` stuck at 1 in lane 2's A fetch
     - Caught by six rounds at the end of the ``stops`` run, which arm every
       lane during a stop and tick as soon as the copies are made, so that
       lane 2 restarts 13 to 14 words behind the writer and fetches against
       lanes 0 and 1: ``record 27: no start among 121 candidates matches the
       model``. The round that catches it depends on clock phase (0 to 4 in
       the variants tried).
   * - 19: ``begin_next || begin_active`` stuck at 0 in lane 1's
       ``event_pending``
     - Caught by a step at the end of the ``limits`` run that disables lane 1
       while its DATA record waits and restarts it while its status record
       waits: ``record 5 lane 1: status-only record (flags 0x200) from an
       active lane``.
   * - 21: bit 3 of the synchronized B count stuck at 0 in its conversion
     - The core's view of ``W_B`` is then 2 words off. Caught by a step of
       the ``limits`` run that restarts B at word 16 of its count and takes
       the reference while B waits: ``record 12 lane 1: still DATA after its
       ending event``.
   * - 16: ``status_pass`` stuck at 0 in the dump
     - It shows only when a lane joins at a tick that ends the others'
       integration, where the RTL itself broke the specification (F4). After
       the F4 fix the ``late_join`` step of the ``handoff`` run reaches it.
   * - 100: ``drop`` stuck at 0 in lane 2's A fetch
     - No port can show it. Every restart of a fetch comes at least 27 cycles
       after its last request, which lands within 7, so no word is ever in
       flight at a restart and ``drop`` is 0 in the design as well. A scratch
       monitor saw no such cycle in any run.
   * - 3: a bit of the conversion of the core's view of ``W_A`` stuck at 0
     - Open. The view is rounded down to an even count, at most one word low,
       which can only delay an A ``OVERRUN`` by one word at the window's
       edge. No sum can change, and the specification does not fix the view's
       lag to the word, so no check can demand that ``OVERRUN``.

The two reset-free survivors of the sign-off draw, the crossbar's
``word_data`` and lane 1's ``header_delay``, still survive the new
stopped-clock reset steps of ``core_reset`` in the ``--release`` draw, because
every read of each is preceded by a load, so the README keeps its claim for
both.

Implementation
--------------

The flow of 2.0 ran unchanged from the fixed RTL first, and the own clock
check failed: ``clk_core`` reached its registers at 3.416 to 3.593 ns against
the 3.5 ns target. The tree builder had given the scattered bank gates of the
north arm a chain of 13 small buffers, the gated trees came out latest, and
padding took every tree to them. Three changes followed, each from a failing
figure:

* each bank clock gate is placed at the middle of its registers, and the gates
  of a region hang on buffers of up to eight neighbours fed from the tap
  (``af9942d``), so that the latest tree is a lane tree again;
* repair keeps 15% of each pin's capacitance limit free (``8964b2b``), after a
  read-data register's output reached 307.9 fF against 300 fF in sign-off's
  slow extraction;
* each sample clock's tree hangs on a buffer of drive 16 beside its pin
  (``82affe6``), after the router took the ``clk_smp_b`` pin's net 1.5 mm
  round a bank and its edge reached 337 ps against 150 ps.

The floorplan, the constraints and the clock plan (trunk, regional taps, lane
gates fed from the split, gate trees from each branch, padding) are those of
2.0.

Equivalence and lockstep
------------------------

The final netlist of 2.1 is equal to its RTL (3,365 of 3,365 compare points
proved, ``make equivalence-final``). The lockstep run against release 1.1
(``tests/lockstep/run.sh``, three seeds of 2 ms) found one difference in
75,561 compares of seed 3, a dump header read at 945.28 us::

   lockstep: ERROR at 945280.0 ns: hrdata 11000001, release 1.1 10a00001

It is lane 1's record of an integration that a tick ended while lane 1 joined:
release 1.1 writes ``SWITCH`` and ``GAP`` without ``DATA`` (fault F4), 2.1
writes ``IDLE``. The lockstep bench now accepts exactly that word and counts
it (``1 late joins``), and its planted faults are all still caught. Seeds 1
and 2, which the sign-off configuration runs as an extra bench, have no
difference.

Sign-off runs
-------------

The full run with ``--record`` on the build of ``6acefbb`` (65 minutes, 8
threads, shared machine) passed 29 checks and failed ``electrical`` alone::

   FAIL  electrical   17 of 19 items passed, 3728 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_arbiter_b.bank_data[123]$_DFF_PP0_/Q 308.9 fF (at most 300)
   SIGNOFF FAIL traunsee_cor (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. The capacitance ECO (``4656c44``) then repaired
that pin on the routed wires, and the figures moved within the record's
tolerance.

``make signoff NUM_CORES=8`` from a clean checkout of ``497cfa0`` rebuilt
releases 1.0 and 1.1 and built 2.1 (final DEF ``76ae39a8...``, the same file
as the layout the ECO was tried on), and every own check passed. Its own
sign-off step was cut by a fault of the session that ended every process, and
a second start beside the ``--release`` run ran the machine out of memory (the
kernel killed a synthesis process of the release run's ``rtl`` check). The
``--release`` run alone on that build passed 31 checks in 41 minutes, with the
mutants at 27 of 30 and 15 of 20 (``bench`` 1,431 s, ``mutants`` 2,423 s).

Bench build time
~~~~~~~~~~~~~~~~

The top-level bench started every test from its main process, so the
simulator inlined all test tasks into one coroutine of 177,427 lines of C++,
which took 18 minutes to compile at ``-O1``. That build made up most of the
sign-off command's ``bench`` check (1,431 s) and of CI (2,038 s for the
landing of ``05ecf64``). Commit ``22c034d`` gives each test an initial process
of its own. The main process still sets the run up, starts the test's process
once the clocks run, waits for its end, and then settles and compares the
counters. The largest coroutine is now 31,890 lines, and the bench builds in
88 s with 4 jobs. All twelve runs print the same lines as the logs of the
``--release`` run on ``497cfa0`` (compared line by line, without the
simulator's own run-time lines and the source path of ``$finish``).

Release runs
~~~~~~~~~~~~

``make signoff NUM_CORES=8`` from a clean checkout of ``22c034d`` took 22
minutes. It rebuilt releases 1.0 and 1.1 from ``fcf2595`` with their released
DEFs (``eef98b7f...`` and ``189f4ee8...``) and built 2.1 with the same final
DEF, ``76ae39a8...``. Every own check passed: scan chains and scan shift
through all 8 chains, clock trees at every corner and mode, the GDS check
(utilization 54.2%, nothing in the notch or on TopMetal2), the four-state
simulations of the RTL and the final netlist, the restart simulation (seeds 1
and 2, 50 stops of each clock, no word lost, resume within 12 sample cycles and
5 core cycles), the views in both modes and equivalence (3,365 of 3,365
compare points). Its run of the sign-off command then passed::

   PASS  bench        18 of 18 items passed, 292 s
   PASS  gatesim      24 of 24 items passed, 422 s
   PASS  power        6 of 6 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 694 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 805 s
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/traunsee_cor.toml --release`` on the same build then
passed in 13 minutes::

   PASS  bench        18 of 18 items passed, 218 s
   PASS  power        6 of 6 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults

Its report has the same verdicts and figures as that of the ``--release`` run
on ``497cfa0``. Only run times, the bench's ``rtl_simulation_s`` (25.6 s against
20.7 s) and the hashes of the bench source and the GDS differ. KLayout's
layout comparison finds the two GDS files identical (and finds the GDS of
build 2.0 different). The same mutants are
caught and survive (27 of 30 and 15 of 20). The survivors are 11 (the
crossbar's ``word_data`` without a reset), 13 (the A capture reset's clock
inverted at an SRAM's ``A_CLK``), 18 (lane 1's ``header_delay`` without a
reset) and, among the control mutants, 92, 93, 96, 97 and 110.

Sweep of the F5 case
~~~~~~~~~~~~~~~~~~~~

The F5 step of the ``workload`` run reached its case, a lane's status record
taken by the dump in the cycle of a tick's ``epoch_valid``, in one round and by
a coincidence of the workload. Commit ``6978453`` adds 22 rounds after it
(rounds 2 to 23). Each disables and arms every lane with the host paused, as
the first two rounds do, and raises the tick 31 to 41 or 54 to 64 core cycles
after the end of the write stream, one cycle apart. The dump takes the waiting
status records about 23 core cycles apart, lane 0 first, so the two windows
lie across the cycles in which it takes those of lanes 1 and 2. Two new bench
checks fail a round whose tick is sampled in another cycle than planned. A
probe of the RTL, kept out of the bench, saw the exact cycle in round 7 (lane
1) and in rounds 18, 19 and 20 (lane 2), at two ``hclk`` phases. With the fix
taken out of ``rtl/cor_lane.sv`` the workload run fails in three rounds, each
failure followed by a second one a round later (``tb/run.sh``, 11 passed and 1
failed)::

   [   286.955 us] BENCH FAIL: record 8 lane 0: status-only record (flags 0x100) from an active lane
   [   810.155 us] BENCH FAIL: record 29 lane 1: status-only record (flags 0x100) from an active lane
   [  1628.175 us] BENCH FAIL: record 62 lane 2: status-only record (flags 0x100) from an active lane

Rounds 19 and 20 do not fail there, because the failure in round 18 shifts
their timing, so both new failures come at one ``hclk`` phase. Lane 0's case
cannot be swept in this way, because ``ARMED`` reads clear 11 to 16 cycles
after the stream, too late for a tick in lane 0's cycle. On the fixed RTL all
twelve runs pass. The workload run now ends near 2.0 ms (its watchdog went
from 1.5 to 3 ms) and takes about 5 s, and the twelve runs take 31 to 34 s in
series in ``tb/run.sh``, against 26 to 31 s before. The FIGURE lines are the
same 114 lines, and ``workload_end_ns`` is still 223,804.2 ns, so the power
window has not moved.

The clean runs were repeated on ``6978453``. ``make signoff NUM_CORES=8``
passed in 21 minutes, with the same DEFs for 1.0, 1.1 and 2.1 and every own
check, and the ``--release`` run on its build passed in 14 minutes::

   PASS  bench        18 of 18 items passed, 194 s    (make signoff)
   PASS  mutants      2 of 2 items passed, 588 s      (make signoff)
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults
   PASS  bench        18 of 18 items passed, 194 s    (--release)
   PASS  power        6 of 6 items passed, 548 s      (--release)
   PASS  mutants      2 of 2 items passed, 674 s      (--release)
   PASS  record       20 of 20 items passed, 0 s      (--release)
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults

The ``--release`` report has the same verdicts, figures and mutant survivors
as that of ``22c034d``. Only ``rtl_simulation_s`` (29.2 s), the power check's
note of the run's length (2.00 ms) and the hashes of the bench and the GDS
differ. The draw of ``make signoff``'s own run, which counts the lockstep
bench too, also caught control mutant 93 (16 of 20).

A ``--record`` run on the same build (16 minutes, SIGNOFF PASS with 30 checks,
``record`` not applicable) wrote ``runs/signoff.csv``. Against the record of
``6acefbb``, from before the capacitance ECO, cell area, power and wire length
moved (716,031 to 716,374 um2, 49.505 to 49.509 mW, 2.24868 to 2.24596 m).

The second draw (``signoff run --seed 2 --only mutants`` on a copy of the
configuration without the lockstep bench, so that the top-level bench counts
alone) caught 25 of 30 (83.3%, under the bar of 85%) and 19 of 20 control
mutants (95%), with the same survivors on the builds of ``22c034d`` and
``6978453``. Its survivors were not tuned on:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - 1: lane 1's ``header_phase`` without a reset
     - No port shows it. Every read follows a load, as for ``header_delay``.
   * - 3: a bit of the conversion of the core's view of ``W_A`` stuck at 0
     - Open, as in section *Mutant survivors*. The specification does not fix
       the view's lag closely enough for a test.
   * - 11: the test pin of the B stamp gate stuck at 1
     - No port shows it. The gate stays open, and the stamp is stable
       whenever it is read.
   * - 12: bit 7 of the synchronized A gap count inverted
     - No port shows it. Every change is still a change, and the one jump
       after a reset comes while every lane is disabled.
   * - 28: ``u_timebase.restarts_seen_b`` without a reset
     - No port shows it. The register follows the synchronized count from
       the first edge after a reset, and the one cycle of difference falls
       inside the time base's settling window, where events are masked.
   * - 100: ``drop`` stuck at 0 in lane 2's A fetch
     - No port shows it, as in section *Mutant survivors*.

Only mutant 3 could need a test. The earlier draw with ``--seed 2`` on the
same RTL (bench of ``6acefbb``) set the mutant in place 28 aside by rule and
drew another, which the bench caught, so it reached 26 of 30. The mutant
drawn there now, ``restarts_seen_b`` without a reset, also passes all twelve
runs of the bench of ``05ecf64`` (built against the same mutated netlist and
run with its plusargs), so the lower count comes from the draw and not from a
lost check. The same mutant survived as number 29 in the second draw on build
2.0 (record *Release 2.0: bench checks for the gated RTL's mutants*).

CI from a clean clone with an empty ``HOME`` passed all 18 steps in 16
minutes 57 seconds on ``22c034d`` (the sign-off command's function checks
423 s, with the kit's extra DRC rules running beside it) and in 16 minutes 7
seconds on ``6978453`` (function checks 395 s).

The kit's extra DRC rules ran on the GDS of a clean ``make final`` of
``05ecf64`` (final DEF ``76ae39a8...``, and a GDS that KLayout's layout
comparison finds identical to that of the release build), in a copy of the
configuration with ``extra_rules = true``, with ``signoff run -j 4 ... --only
drc``. Each part ran flat on one core, as for 1.0, 1.1 and 2.0, and every part
found no marker (292 rule outputs, 194 of them in extra0 and 93 in extra5)::

   extra4: Rule LU.c: 0 error(s)
   extra4: Rule LU.c1: 0 error(s)
   PASS  drc          3 of 3 items passed, 6841 s

============ =========== ==========
Part         Runtime     Markers
============ =========== ==========
extra0       67 min      0
extra1       11 min      0
extra2       8 min       0
extra3       9 min       0
extra4       111 min     0
extra5       5 min       0
============ =========== ==========

Sign-off with the bench for every period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level bench was changed so that it holds at any ``clk_core`` period
(record *Trial of the 160 MHz grade*), and the constraints now take the core
period from the file of each grade. The RTL did not change, so the layout
must not move. From a clean checkout of ``f3b6298``, ``make signoff
NUM_CORES=8`` took 19 minutes. It rebuilt 1.0 and 1.1 with their released DEFs
(``eef98b7f...``, ``189f4ee8...``), built 2.1 with the same final DEF
(``76ae39a8...``), passed every own check (equivalence 3,365 of 3,365 compare
points) and gave SIGNOFF PASS. The ``--release`` run on its build took 12
minutes::

   PASS  bench        18 of 18 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  power        6 of 6 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the run on ``6978453``: the same mutants are caught
and survive (27 of 30, 90%, and 15 of 20, 75%, with survivors 11, 13 and 18,
and 92, 93, 96, 97 and 110), line and branch coverage are 99.07% and 97.98%,
and power is 49.509 mW. ``rtl_simulation_s`` is 28.8 s. The worst ends of the
report are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - End
   * - Setup, func, slow
     - +0.665
     - output ``hresp``, from ``hwdata[6]`` (``hclk``)
   * - Setup, ``clk_core``, func, slow
     - +0.688
     - gate of ``u_xbar_b.g_word[1]``, from ``u_arbiter_b.bank_valid[2]``
   * - Setup, shift, slow
     - +1.427
     - ``g_lane[1].u_lane.phase[15]``, from ``u_ahb.integ_len_q[3]``
   * - Hold, func, fast
     - +0.044
     - ``g_dump[0].u_buffer.u_macro/A_DIN[16]``, from ``u_dump.wr_data[16]``
   * - Hold, shift, fast
     - +0.099
     - scan data input of ``g_lane[0].u_lane.u_fetch_a.buffer[17]``, from
       ``buffer[57]``
   * - Recovery, func, slow
     - +1.987
     - ``u_arbiter_b.bank_data[82]``, from ``u_clock_reset.region_ready[2]``
   * - Removal, func, fast
     - +0.213
     - ``u_xbar_b.word_data[15]``, from ``u_clock_reset.region_ready[2]``

The second draw (``--seed 2``, top-level bench alone, as above) on the same
build caught 25 of 30 (83.3%) and 19 of 20 control mutants, with the same
survivors (1, 3, 11, 12, 28 and 100) and readings as on ``6978453``. It was
not tuned on. The bench's new step for a hand-off with the host paused did
not change it.

CI from a clean clone of ``0ab2c1a`` with an empty ``HOME`` passed all 18
steps in 16 minutes 35 seconds (the sign-off command's function checks 412 s,
the restart simulation's planted faults 182 s).

The README had given +0.688 ns as the setup figure of 2.1, which is the worst
``clk_core`` end, while ``runs/signoff.csv`` gives sign-off's
``setup_slack_ns`` of +0.665 ns at ``hresp``. The README now gives both with
their ends, and ``runs/runs.rst`` gives +0.688 ns in its ``clk_core`` column.

Power by group
~~~~~~~~~~~~~~

``flow/power_breakdown.py`` split the ``power`` check of the ``--release``
run on ``22c034d`` (the same split as that of the run on ``497cfa0``). Build
2.0 is from record *Release 2.0: fine clock gating*.

.. list-table:: Power by group, typical corner (mW)
   :header-rows: 1

   * - Group
     - Build 2.0
     - Release 2.1
   * - Clock tree, ``clk_core``, ungated
     - 6.080
     - 4.787
   * - Clock tree, ``clk_core``, behind a gate
     - 7.851
     - 7.918
   * - Clock trees, ``hclk``, ``clk_smp_a``, ``clk_smp_b``
     - 1.495
     - 1.392
   * - Clock gates
     - 0.190
     - 0.194
   * - Registers, ``clk_core``, ungated
     - 4.618
     - 4.615
   * - Registers, ``clk_core``, behind a gate
     - 14.606
     - 14.492
   * - Registers, ``hclk``
     - 0.386
     - 0.388
   * - Registers, ``clk_smp_a`` and ``clk_smp_b``
     - 1.042
     - 1.022
   * - Combinational logic, buffers and inverters
     - 6.677
     - 6.717
   * - SRAM macros (ring banks and dump buffers)
     - 7.985
     - 7.985
   * - Total (``power_mw``)
     - 50.929
     - 49.509

The ungated ``clk_core`` tree, which now feeds bank gates placed at their
registers in groups of up to eight (section *Implementation*), draws 1.3 mW
less than in 2.0. The three lanes take 9.03, 9.35 and 9.59 mW, the
ring banks 8.29 mW with their logic, the arbiters 2.24 and 2.44 mW, the time
base 2.23 mW and the dump 1.45 mW.

Not checked, or checked only in part
------------------------------------

* Mutant 3 of the second draw is open (section *Mutant survivors*).
* The F5 case is swept for lanes 1 and 2. Before the fix the two new failures
  came at one ``hclk`` phase, and lane 0's case is reached in one round only
  (section *Sweep of the F5 case*).
* The bench's host loop could spin without advancing time if ``irq`` rose
  while the host was paused. ``7bd33c3`` makes it wait an ``hclk`` edge there
  and adds a run step that reaches the case (record *Trial of the 160 MHz
  grade*, section *The bench's host loop*).
* The activity study of ``tests/power`` has a window over the whole workload
  run, which is now 2.0 ms long. Its whole-run figures in the power records
  are from the shorter run and were not made again. Its window over records 3
  to 6 is unchanged.
* The ``clk_core`` spread is 0.491 ns, inside the specification's 0.6 ns and
  0.021 ns over the plan's own target of 0.47 ns.
* The power figure is sign-off's, at the typical corner, from a zero-delay run
  without glitches, with the SRAMs at their Liberty power, up to
  ``workload_end_ns``.
* The second mutant draw (``--seed 2``) catches 25 of 30, under the release
  bar of 85%. Five of its six survivors change nothing at the ports, and
  mutant 3 is open (section *Release runs*).
* Density, the SRAMs' insides and the chip grid's feed points are not checked,
  as before.
