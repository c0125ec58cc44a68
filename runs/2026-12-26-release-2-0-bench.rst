Release 2.0: bench checks for the gated RTL's mutants
=====================================================

The ``--release`` run of release 2.0 failed on ``mutants`` alone: at a release
only the top-level bench counts, and it caught 25 of the 30 mutants of the
sign-off draw against a bar of 26 (record *Release 2.0: fine clock gating*).
This record takes each survivor of that bench in turn. One is caught by a new
check of the tick stamps. The others change nothing that a port can show, and
the case behind each is given below. Working through those cases added two
scenarios to the bench, and one of them fails on the release 2.0 RTL: a core
soft reset while ``clk_core`` is stopped leaves every lane unable to take a
model. The RTL is frozen for this release, so the fault stands open and the
release is not signed off.

Bench changes
-------------

Every change adds to the bench of release 1.1 (``tb/`` at ``7c8b75c``). No
check was removed or loosened, every run keeps its plusargs and FIGURE lines,
and the twelve runs took 16 s together in Verilator (``tb/run.sh``).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Specification
     - Result
   * - ``bfb0a3e``
     - Each tick stamp that a record fixes (the start of a pass, the B stamp
       of the reference through ``BASE``, the end of a ``TICK`` integration)
       must lie within one sample cycle of the other stamps of the same
       capture start, counted from the tick's ``clk_core`` edge. Before, any
       stamp inside the bench's window of eleven cycles was accepted.
     - *Traunsee-COR interface*, section *Epoch ticks and the time base*
       (``T_A(e)``, ``T_B(e)``), and *Traunsee-COR design plan*, section
       *Lanes* (a marker toggle synchronized into each capture domain)
     - All runs pass, comparing 2 to 16 stamps each (the ``registers`` run
       has no tick). Fails on mutant 0 in the ``core_reset``, ``epochs``,
       ``limits``, ``stops`` and ``ticks`` runs.
   * - ``f680cc2``
     - The two ``loss`` runs restart each sample clock six more times under
       active lanes (eight restarts each), so each capture restart count
       passes 4 and 8. The loss notes give the level at which the clock is
       held.
     - *Traunsee-COR interface*, sections *Lane operation* (``CLOCK``) and
       *Clock loss, restart and stop*
     - Both runs pass. Their ``loss_flag_cycles`` now range from 13 to 19
       core periods (before 16 to 18). Mutant 96 survives, as expected below.
   * - ``d231ffc``
     - The ``core_reset`` run stops ``clk_core``, sets and clears
       ``SOFT_RESET_CORE`` while it is stopped, checks that ``CORE_READY``
       stays 0, runs the clock again and arms every lane.
     - *Traunsee-COR interface*, sections *Resets* and *Clock loss, restart
       and stop*
     - **Fails** on the release 2.0 RTL (next section).

In the sign-off draw on ``f680cc2`` the mutant of the first row is caught by
the ``core_reset`` run, whose ``mutants/runs/0.log.cmd`` repeats it::

   BENCH FAIL: stamp 8428 of antenna A is 6 sample cycles after its tick, other ticks of this capture start 2 to 6
   BENCH FAIL: stamp 8424 of antenna B is 5 sample cycles after its tick, other ticks of this capture start 2 to 5

A header of a dump record carries no epoch stamp (words 0 to 5 hold the lane,
flags, sequence number, steps and model, *Traunsee-COR interface*, section
*Dump records*), so the check works from the A index at which records start
and end.

Fault: core reset while clk_core is stopped
-------------------------------------------

The new step of the ``core_reset`` run fails on the RTL of release 2.0::

   BENCH FAIL: lane 0: ARMED did not clear
   BENCH FAIL: lane 1: ARMED did not clear
   BENCH FAIL: lane 2: ARMED did not clear
   BENCH FAIL: only 5 of 7 records arrived

The bench raises ``core_stop_req``, stops ``clk_core`` after the acknowledge,
writes ``SOFT_RESET_CORE`` to 1 and back to 0 while the clock is stopped
(``CORE_READY`` reads 0, as specified), starts the clock and drops the request
four core cycles later, as at every stop of the bench. ``CORE_READY`` then
reads 1, and every ``ARM`` write is accepted, but ``ARMED`` never clears. With
the request dropped 40 cycles after the clock starts (a scratch copy of the
bench, not kept) all twelve runs pass.

Read from the RTL: after its reset the time base ignores clock events for 15
cycles (``settle_count`` in ``cor_timebase``), so the fall of ``core_stop``
inside that window raises no ``clock_event``. Each lane set its ``stop_seen``
when it saw ``core_stop`` after the reset, and only a ``clock_event`` clears
it. ``stop_seen`` is a term of ``copy_defer``, so the lane defers every model
copy until the next capture restart or the end of a later clock stop. The
specification gives the reset during a stop (*Resets*: a domain whose clock
is stopped stays in reset until that clock runs) and no lower bound on when
the request may fall, so this is a fault of the RTL. The same bench on the RTL of
release 1.1 (``fcf2595`` with its ECO patch applied, in a scratch build) fails
that step in the same way and passes the other eleven runs, so the fault does
not come from the clock gating. The ECO of 1.1 changed only the AHB slave, so
release 1.0 has the same time base and lanes (not run).

The RTL of release 2.0 is frozen, so the fault stands open with its failing
run. The ``bench`` and ``gatesim`` items of the run, and the ``coverage`` and
``mutants`` checks that cannot run beside it, stand in ``signoff/pending``
(section *Sign-off runs*).

Survivors
---------

The survivors of the sign-off draw against the top-level bench of ``9c47e04``,
with their number in ``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - 0: bit 3 of ``u_timebase.epoch_stamp`` stuck at 1
       (``rtl/cor_timebase.sv``, line 386)
     - Caught by the stamp check above. The lanes start and end integrations
       eight samples late at every tick whose stamp has bit 3 at 0, while
       ``BASE`` comes from the stamps before the gate and stays right.
   * - 9: round-robin choice of ``u_arbiter_b`` inverted; 93: its pointer
       updated only while the bank is idle (``rtl/cor_bank_arbiter.sv``,
       lines 69 and 124)
     - No port shows them in a way that the specification fixes. Each lane
       still gets its words in order, and with three lanes every grant order
       that serves a bank in each cycle meets the bound of ``N - 1`` grants
       (record *Mutant survivors*). Only the cycle in which a lane finishes
       moves: in runs of the top-level bench against the mutated RTL
       (scratch build, not kept) mutant 9 moved the ``workload`` hand-offs
       by 120 ns and the catch-up rate from 132.33 to 132.27 samples per
       microsecond, and mutant 93 moved one hand-off by 20 ns. The
       specification bounds those times and fixes none. The arbiter's unit
       bench (``tests/arbiter``) and the lockstep bench against release 1.1
       catch both, outside the sign-off draw.
   * - 96: bit 2 of ``u_capture_b.restart_count`` stuck at 1
       (``rtl/cor_capture.sv``, line 113)
     - The host reads no restart count (*Traunsee-COR interface*, section
       *Register map*). The core uses the count only to see that a restart
       happened, by comparing its Gray code with the last value seen, and an
       increment never changes bit 2 alone (the bits that change are always
       a run of low bits), so each restart is still seen. The ``loss`` runs
       now take each count past 4 and 8 and the mutant survives them. Its
       only other effect is a three-bit step of the Gray code from 7 to 8,
       which a zero-delay simulation samples whole. The two extra changes at
       power-on fall inside the time base's settling window.
   * - 92: ``u_dump.open_now`` stuck at 1 in the logic of ``written``
       (``rtl/cor_dump.sv``, line 239)
     - ``written`` is then cleared in every ``IDLE`` cycle instead of at an
       opening. It is read only in ``STATUS``, which the dump reaches only
       through the opening in ``IDLE``, and the opening clears it in both
       versions. No state in which the two differ is read.
   * - 97: ``ending_data`` taken in ``LANE_READY`` always
       (``rtl/cor_lane.sv``, line 343)
     - ``ending_data`` then equals ``end_kind != END_STATUS`` in every state.
       In ``LOAD``, ``SYNC`` and ``STEP`` the terms that read it already hold
       through ``in_progress``, and an event that it adds to
       ``event_pending`` ends the integration with a status record in the
       same cycle, after which ``event_pending`` is read only once a new
       integration has cleared it. In ``IDLE`` its extra ``event_hit``
       repeats the discard and tick clear that ``clock_event`` or the change
       to ``DISABLED`` already cause. In the first ``DISABLED`` cycle it
       repeats the discard, which defers a model copy due in that cycle by
       one core cycle and keeps it. At the tick that activates an idle lane
       it marks the tick for the ``LOAD`` cycle, where the load clears it
       before anything reads it.
   * - 110: ``u_timebase.stamp_load[1]`` inverted
       (``rtl/cor_timebase.sv``, line 330)
     - ``stamp_taken_b`` then loads the B stamp in every cycle except those
       in which the design loads it. The stamp changes only together with
       its toggle, which takes two ``clk_core`` edges through its
       synchronizer, so the mutant has taken the new stamp one edge before
       the design would, and the stamp then holds until the next tick, at
       least 8,192 cycles later. ``ref_base`` reads it only once both stamps
       are back. Only a stamp bus sampled while it changes would show the
       mutant, which a zero-delay simulation cannot produce.
   * - 11: ``u_xbar_a.word_data`` without a reset
       (``rtl/cor_read_xbar.sv``, line 60)
     - The crossbar loads a lane's ``word_data`` only in a cycle in which a
       bank delivers a word, on the same edge as ``word_valid`` rises, and
       the lane takes ``word_data`` only with ``word_valid``. The value that
       the reset would give is therefore never read. Worked through for a
       reset while ``clk_core`` is stopped: ``word_data`` keeps its last word
       until the clock runs, ``word_valid`` is cleared at once, and the gate
       is open in reset, so the first edge loads zero because no bank is
       valid in reset. The new ``core_reset`` step runs this case; it fails
       on the fault above before any lane starts, so it shows nothing for
       this mutant yet.
   * - 17: ``g_lane[1].u_lane.header_delay`` without a reset
       (``rtl/cor_lane.sv``, line 659)
     - ``header_delay`` goes into word 2 of a ``DATA`` record only, which
       comes from an integration of at least 1,024 steps, and the first step
       of every integration loads it. A status-only record has words 1 to 21
       at zero whatever the lane holds. With a reset while ``clk_core`` is
       stopped the old value stays until the clock runs, and the first edge
       in reset loads ``delay``, which the reset has cleared.
   * - 13: write clock of ring bank A0 inverted (``rtl/cor_sram_2p.sv``,
       line 23)
     - The word is written on the falling edge after its write enable is
       registered, half a cycle before the design writes it. The word count
       advances at the next rising edge, and a lane reads only words at least
       ``GUARD`` (8) words behind the core's view of it, so no read meets
       the earlier write. A clock held low after a staged write makes the
       mutant write a word that the design never writes, but the count has
       not advanced, and the first word stored after the restart goes to the
       same bank and row before it is counted. The ``loss`` runs hold each
       clock low as well as high, and the mutant survives them. Only the
       timing of the write port would show it.

Mutant figures
--------------

The draws were run against the top-level bench alone on commit ``f680cc2``,
the last bench whose twelve runs all pass on the RTL, with a copy of the
sign-off configuration without the lockstep extra bench (``--only mutants``,
6 threads, about 11 minutes each). On ``d231ffc`` the check cannot run, since
every run must pass without a mutant::

   ERROR mutants      0 of 1 items passed, 545 s
           error run: with no mutant on, run test=core_reset of traunsee_cor_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: lane 0: ARMED did not clear

The coverage check stops on the same run in the same way.

.. list-table::
   :header-rows: 1

   * - Draw
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Verdict
   * - Sign-off draw, top-level bench of ``9c47e04``
     - 25 (83.3%)
     - 15 (75%)
     - fail
   * - Sign-off draw, top-level bench of ``f680cc2``
     - 26 (86.7%), one of them by a hang
     - 15 (75%)
     - pass
   * - ``--seed 2``, top-level bench of ``f680cc2``
     - 21 (70%)
     - 18 (90%), one of them by a hang
     - fail

The report lines of the two runs::

   PASS  mutants      2 of 2 items passed, 682 s
   FAIL  mutants      1 of 2 items passed, 696 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

The second draw was not tuned on. Its eleven survivors, each read briefly
against the RTL (no test was written for any of them):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - 1: ``g_lane[1].u_lane.header_phase`` without a reset
     - No port shows it, for the reason given for ``header_delay`` (17).
   * - 11: test pin of the B stamp gate in ``u_timebase`` stuck at 1
     - No port shows it. The gate stays open, and the B stamp is stable
       whenever it is read (as for 110).
   * - 12: bit 7 of the synchronized A gap count inverted
     - No port shows it. The core's count reads inverted, so every change is
       still a change, and the one jump after reset comes while every lane
       is disabled.
   * - 29: ``u_timebase.restarts_seen_b`` without a reset
     - No port shows it. The register follows the synchronized count in
       every cycle, and the one cycle of difference after a core reset falls
       inside the time base's settling window.
   * - 101: ``!short_known`` stuck at 0 in ``u_dump.short_new``
     - Shows only if the first discarded short integration after a reset
       starts at A index 0. Needs a directed test of that start.
   * - 18: ``!waiting || grant`` stuck at 1 in lane 2's A fetch
     - A new request can replace one that still waits for its grant, which
       loses a word. Needs a test in which lane 2 has a free buffer slot
       while its A request waits, which the bench's contention does not
       produce.
   * - 19: ``begin_next || begin_active`` stuck at 0 in the clear of lane 1's
       ``event_pending``
     - An event pending across a record that waits for the dump would mask
       a later event of the same kind. Needs a test with two events of one
       kind in that order.
   * - 100: ``drop`` stuck at 0 in lane 2's A fetch
     - Shows only if lane 2 restarts its A fetch with words still in flight.
       Not decided whether any input reaches that.
   * - 16: ``status_pass`` stuck at 0 in the dump's ``STATUS`` pass
     - Status-only records are then written as served records. Not decided;
       the words written look the same, and what differs is which lanes see
       ``record_done``.
   * - 3: a bit of the Gray-to-binary conversion of the core's view of A's
       word count stuck at 0; 21: bit 3 of the synchronized B word count
       stuck at 0 in that conversion
     - The core's view of ``W`` is then wrong by a fixed pattern, which
       matters only where it moves a read across a window edge. Not decided;
       they need a test at the edges of the read window or one that runs
       past 2^15 words with lanes active.

Sign-off runs
-------------

``make signoff NUM_CORES=8`` from a clean checkout of ``df1afeb`` beside the
lock took 29 minutes. It rebuilt releases 1.0 and 1.1 from ``fcf2595`` with
their released DEFs (MD5 ``eef98b7f...`` and ``189f4ee8...``), built release
2.0 with its final DEF unchanged (MD5 ``e47f59d6...``), passed every own check
(scan chains and scan shift, clock trees at every corner and mode, the GDS
check, the four-state simulations, the restart simulation, the views in both
modes and equivalence, 3,365 of 3,365 compare points) and ended open::

   OPEN  bench        17 of 18 items passed, 664 s
           fail run/test=core_reset: BENCH FAIL: lane 0: ARMED did not clear, after: [   310.535 us]
   OPEN  gatesim      22 of 24 items passed, 1148 s
           fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: lane 0: ARMED did not clear
           fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: lane 0: ARMED did not clear
   PASS  power        6 of 6 items passed, 1214 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=50.929 period_ns=7.5 setup_slack_ns=0.76737 hold_slack_ns=0.026722 ...
   SIGNOFF OPEN traunsee_cor (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Layout, timing and power are those of ``9c47e04``, and ``runs/signoff.csv``
needs no new figure. On the same build,
``signoff run signoff/traunsee_cor.toml --release`` (37 minutes with 6
threads) fails, because a release admits nothing open::

   FAIL  bench        17 of 18 items passed, 1812 s
   ERROR coverage     1 of 2 items passed, 1871 s
   ERROR mutants      0 of 1 items passed, 1989 s
   FAIL  gatesim      22 of 24 items passed, 2042 s
   SIGNOFF FAIL traunsee_cor (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

CI (``.ci/run``) in a clean clone of ``df1afeb`` with an empty ``HOME``
passed all 18 steps in 17 minutes 12 seconds. Its function step ends
``SIGNOFF PARTIAL`` with ``bench``, ``coverage`` and ``mutants`` open.

Line and branch coverage of the top-level bench of ``f680cc2`` alone is 98.7%
and 97.7% (``--only coverage``), as at ``9c47e04``.

Not checked, or checked only in part
------------------------------------

* The fault above is open: release 2.0 is not signed off, and the
  ``--release`` run cannot pass while it stands.
* The cases for mutants 11, 17, 13, 92, 97 and 110 rest on reading the RTL.
  For 11 and 17 the new ``core_reset`` step cannot show anything until the
  fault is fixed.
* The threshold at which the request may fall without the fault was not
  searched; 4 cycles fail and 40 pass.
