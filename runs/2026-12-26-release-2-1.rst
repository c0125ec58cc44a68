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
       status-only record (flags 0x100) from an active lane``

*Traunsee-COR interface* now states the first view of ``W`` after a core
reset, the first loss after ``por_n``, where the 16 cycles after a core reset
start, that a core reset clears the tick spacing, and that a core reset clears
``core_stop_ack``. The workload run goes on after the catch-up with the two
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
releases 1.0 and 1.1 from ``fcf2595`` with their released DEFs
(``eef98b7f...`` and ``189f4ee8...``), built 2.1 (final DEF
``76ae39a8...``, the same file as the layout the ECO was tried on) and passed
every own check: scan chains and scan shift through all 8 chains, clock trees
at every corner and mode, the GDS check (utilization 54.2%, nothing in the
notch or on TopMetal2), the four-state simulations, the restart simulation
(seeds 1 and 2, no word lost, resume within 12 sample cycles and 5 core
cycles), the views in both modes and equivalence (3,365 of 3,365 compare
points). Its own sign-off step was cut by a fault of the session that ended
every process, and a second start beside the ``--release`` run ran the machine
out of memory (the kernel killed a synthesis process of the release run's
``rtl`` check). The ``--release`` run was then started alone on that build:

::

   PASS  bench        18 of 18 items passed, 1431 s
   PASS  coverage     3 of 3 items passed, 1471 s
   PASS  power        6 of 6 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2423 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_lane_msps=132.33 bench_workload_end_ns=2.238e+05 bench_loss_flag_cycles=18 bench_stop_ack_cycles=3 bench_ahb_stopped_cycles=2 synth_cells=29579 die_area_um2=3.881
   SIGNOFF PASS traunsee_cor: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules were started on the 2.1 layout in a copy of the
configuration with ``extra_rules = true`` and ``--only drc``, each part flat on
one core, as for 1.0, 1.1 and 2.0. The first run was stopped when the
capacitance ECO changed the layout, and the second, on the final GDS, was cut
after one hour with the two long parts (extra0 and extra4, 60 and 93 minutes on
2.0) unfinished, by a fault of the session that also ended the first pair of
release runs. The extra rules are therefore not checked on the 2.1 layout.

Not checked, or checked only in part
------------------------------------

* Mutant 3 of the second draw is open (section *Mutant survivors*).
* The F5 step depends on one coincidence of the dump and a tick's stamps that
  the workload reaches; it passes on 2.1 and failed on the RTL before the fix
  in the same place, and no other timing of that case is run.
* The ``clk_core`` spread is 0.491 ns, inside the specification's 0.6 ns and
  0.021 ns over the plan's own target of 0.47 ns.
* The power figure is sign-off's, at the typical corner, from a zero-delay run
  without glitches, with the SRAMs at their Liberty power, up to
  ``workload_end_ns``. The split by group in *Traunsee-COR integration notes*
  is that of build 2.0, and was not made again.
* The kit's extra DRC rules did not run to the end on the 2.1 layout (section
  *Sign-off runs*).
* Density, the SRAMs' insides and the chip grid's feed points are not checked,
  as before.
