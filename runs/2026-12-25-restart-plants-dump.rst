Restart simulation with planted faults in the dump and the clock stop
=====================================================================

``tests/restart/plant.sh`` plants each fault in a copy of the RTL, or of the
restart bench where the fault belongs to the stimulus, and runs the restart
simulation on every copy with seed 1 and 10 restarts of each clock. Each fault
lists its evidence: the scoreboard counts that must be above zero and the
checks that must appear among the failed checks. A planted run counts as
expected only when it prints ``RESTART FAIL`` and shows every item of its
evidence, so a fault that fails for some other reason does not count. The copy
without a fault must pass with every count at zero.

Four copies run at once and each builds with 3 threads. You can change both
with ``RESTART_PLANT_JOBS`` and ``RESTART_BUILD_JOBS`` (1 to 4 each), and
``tests/restart/run.sh`` takes ``RESTART_BUILD_JOBS`` as well, with 4 as its
default. To run a few faults, name them, for example
``bash tests/restart/plant.sh quiet handoff``. The control always runs with
them.

The runs below were made on commit ``407991c`` with the changes to
``tests/restart`` that this record describes. With its defaults the script ran
17 copies (16 faults and the control) in 122 s, 22 to 28 s each, most of it the
build, and printed ``PLANT PASS``. With ``RESTART_SEEDS=2`` it also printed
``PLANT PASS``, in 121 s. Before this change the five copies of the record
*Restart simulation with planted faults* ran one after another in 108 s.

New faults
----------

.. list-table::
   :header-rows: 1
   :widths: 12 40 26 22

   * - Fault
     - Where planted
     - Expected failure
     - Seen (seed 1)
   * - rewrite
     - ``cor_capture.sv``: the write enable stays on for one more cycle when
       that cycle is a gap, so the word is written twice into its row and the
       count skips a slot
     - duplicated above 0 on both sample rows, failed check ``word index``
     - duplicated 4,362 (A) and 4,404 (B)
   * - repeat
     - ``cor_capture.sv``: a word whose second half is a gap keeps the data of
       the word before it
     - duplicated above 0 on both sample rows, failed check
       ``samples repeated``
     - duplicated 2,150 (A) and 2,251 (B)
   * - dump_twice
     - ``cor_dump.sv``: each record is one word long, so its last word lands on
       the header of the next record
     - duplicated above 0 on ``hclk``
     - duplicated 264
   * - dump_short
     - ``cor_dump.sv``: each record is one word short
     - lost above 0 on ``hclk``
     - lost 360
   * - dump_pause
     - ``cor_dump.sv``: the word requested in the cycle that the stop request
       arrives is not captured
     - lost above 0 on ``hclk``
     - lost 4
   * - dump_read
     - ``cor_ahb_slave.sv``: a host read of either buffer returns buffer 0
     - corrupted above 0 on ``hclk``
     - corrupted 3,607
   * - handoff
     - ``cor_ahb_slave.sv``: a hand-off counts only when its toggle rises
     - failed check ``dump hand-off``
     - 2 failures
   * - release
     - ``cor_dump.sv``: a release counts only when its toggle rises
     - failed check ``dump release``
     - 2 failures
   * - crossbar
     - ``cor_read_xbar.sv``: a lane takes the data of every bank that returns
       a word, not only of its own
     - corrupted above 0 on ``clk_core``
     - corrupted 199,921
   * - stop_ack
     - ``cor_clock_reset.sv``: ``core_stop_ack`` follows ``core_stop``
       without waiting for ``core_quiet``
     - failed check ``reads at acknowledge``
     - 10 failures
   * - quiet
     - ``cor_dump.sv``: ``core_quiet`` rises without the dump pipeline being
       empty
     - failed check ``dump at acknowledge``
     - 4 failures
   * - single_stop
     - ``restart_tb.sv``: no second clock stop in a record (see below)
     - failed check ``stop in dump``
     - 1 failure

Both antennas share the capture unit, so rewrite and repeat count on both
sample rows. They also count lost words, because the scoreboard resynchronizes
after the repeated word and then sees the slot or cycle pair after it as
skipped. The rewrite plant also corrupts 11,164 core reads, because the lanes
read the slot that the writer skipped. The four faults of the earlier record
still fail as expected, with counts that moved with the new stimulus (lost
2,237 and 2,302 against 2,388 and 2,349, for example). Some lines from the
logs:

::

   FAIL 0.810 us  word index clk_smp_b: expected word 17, seen 1 words repeated
   FAIL 1.294 us  samples repeated clk_smp_b: expected next cycle pair, seen 2 cycles repeated
   FAIL 104.164 us  dump word buffer 0: expected written once since the release, seen word 22 written 2 times
   FAIL 104.064 us  dump word buffer 0: expected written once since the release, seen word 21 not written
   FAIL 117.284 us  dump word buffer 1: expected 00040001, seen 0000019c at word 0
   FAIL 70.700 us  read data lane 0 A: expected 52a5df82 (word 2231), seen 52f5dfab
   FAIL 194.192 us  reads at acknowledge: expected every read landed, seen 9 in flight

Hand-off faults
---------------

In the first run on the unchanged bench, the handoff and release plants failed
only at the end of the run, on ``model never ran`` (120 and 116 times). The
host had read 2 and 4 integrations. No count was above zero, and the dump line
showed no drops, because the bench read ``DROP_COUNT`` only along with a
buffer. Nothing named the buffer that never reached the host or never came
back to the core:

::

   dump: 2 integrations read, 4 data and 4 status-only records, 0 dropped, 0 short
   failed check model never ran                          120

The scoreboard now follows each buffer between the two domains. After the
core flips a hand-off toggle, the host must see ``READY`` and read that buffer
within 20 us, and the core must not hand the buffer off again before that
read. After each write to ``RELEASE``, the core's ownership bit of that buffer
(``core_owns`` in ``cor_dump``) must rise within 32 core cycles. Only core
edges are counted, so a clock stop does not count against the limit. The bench
also reads ``DROP_COUNT`` and ``SHORT_COUNT`` once more after the host has
stopped. The same plants then fail on their own check:

::

   FAIL 193.603 us  dump hand-off: expected READY and a read of buffer 0 within 20 us, seen none since the hand-off at 173.585 us
   FAIL 177.598 us  dump release: expected buffer 0 back with the core within 32 cycles, seen still with the host
   dump: 2 integrations read, 4 data and 4 status-only records, 89 dropped, 15 short

Dump writer at a clock stop
---------------------------

The dump_pause and quiet plants passed on the unchanged bench, with every
count equal to the control's, both with 10 restarts and with 50 (seed 1). No
clock stop had met the dump writer in a record. A record set for 4 lanes takes
about 95 core cycles, an integration of 4,096 steps about 4,270, and the stops
come at random times:

::

   hclk (dump)           -               -           8008         0           0          0
   RESTART PASS

A first change aimed every other core stop at a dump write and checked the
dump writer on every core edge with ``core_stop_ack`` high. The dump_pause
plant then lost 5 words on the ``hclk`` row, but the quiet plant still passed.
While the lanes step, their reads hold off the acknowledge for at least 4
cycles (section "Clock loss, restart and stop" of *Traunsee-COR interface*),
and the 2-stage dump pipeline has drained by then. A probe counted the core
cycles with a dump request and every lane quiet. In seed 1, 87 or 88 of the 88
request cycles of each record set written after a restart event were such
cycles, because the lanes are idle then. A record set of a running integration
had at most 15, and most had none.

The bench therefore stops the core a second time after every other core
restart (5 of 10 here). Once the core runs again, it waits for the lanes'
``STOP`` records, lets 0 to 80 cycles pass and requests the stop. The check
``dump at acknowledge`` fails if the dump writer has a request, a captured word
or a buffer write in flight while the acknowledge is high. The run prints how
many stops came in a record with every lane quiet, and the check
``stop in dump`` fails if there were none. The single_stop plant removes the
second stops and shows that check failing. With the change:

::

   FAIL 940.883 us  dump at acknowledge: expected no dump word in flight, seen request 0, capture 0, write 10
   FAIL 849.904 us  dump word buffer 0: expected written once since the release, seen word 78 not written
   FAIL 3469.904 us  stop in dump: expected a clock stop in a record with every lane quiet, seen none

The stop_ack plant fails ``dump at acknowledge`` as well (10 times), because
its acknowledge comes two cycles after the request.

Unplanted runs
--------------

The second stops draw random numbers of their own, so the later restarts fall
at other times and the control's counts move:

================================= ================== ==================
Control (seed 1, 10 restarts)     Bench before       Bench after
================================= ================== ==================
Words checked ``clk_smp_a``       109,998            110,218
Words checked ``clk_smp_b``       110,251            110,385
Words checked ``clk_core``        594,172            577,592
Dump words checked                8,008              7,216
Integrations read                 91                 82
Longest resume (A, B, core)       11, 11, 5 cycles   11, 12, 5 cycles
Stops in a record, lanes quiet    not counted        5
Verdict                           ``RESTART PASS``   ``RESTART PASS``
================================= ================== ==================

``tests/restart/run.sh`` with its defaults (seeds 1 and 2, 50 restarts of each
clock), run in a copy of the sources, printed ``RESTART PASS`` in 44 s with
every count at zero:

===================== =========== ===========
Seed                  1           2
===================== =========== ===========
``clk_smp_a`` words   568,872     544,354
``clk_smp_b`` words   569,080     544,382
``clk_core`` words    2,959,045   2,869,667
Dump words            38,104      38,632
Integrations read     433         439
Stops in a record     24 of 25    25 of 25
===================== =========== ===========

The longest resumes stayed at 12 cycles on the sample clocks and 5 on
``clk_core``. The figures of the record *Restart simulation* were made with
the bench before this change.

Not planted or not checked
--------------------------

* Every lane stays enabled in this bench, so the lane clock gate's enable
  never falls and a fault in it cannot show. No fault was planted there.
* The ``hclk`` row compares what the host reads with what the core wrote. A
  dump writer that writes a wrong value into the right word shows only in the
  record checks, and the corrupted column of that row has been seen to fail
  only on the host read path (dump_read).
* The host still reads and releases each buffer at once. The core's fall-back
  to the buffer it wrote last, and a dropped integration, occur only under the
  hand-off plants, never in an unplanted run.
* The release check reads ``core_owns`` inside ``cor_dump`` and depends on
  that name.
* No fault was planted in the bank arbiter, in the fetch unit's discard of
  words after a restart, or in one antenna alone. The scoreboard still does not
  check the word at which a fetch unit restarts, nor the words between the
  fetch buffer and the correlator.
* The rewrite, repeat, crossbar and dump_read plants fail in the first
  microseconds, on gaps or on the first reads, not on restarts.
* The plants were run with seeds 1 and 2 only.
