Restart simulation with planted faults
======================================

``tests/restart/plant.sh`` copies the RTL and the restart bench into a folder of
its own (``build/restart_plants``, or the folder named by
``RESTART_PLANT_BUILD``), plants one fault in each copy with a small ``sed``
edit and runs the restart simulation on it with seed 1 and 10 restarts of each
clock. A planted run counts as expected only when it prints ``RESTART FAIL``
and the scoreboard count that matches the fault is above zero. A copy without
a fault runs first and must pass with every count at zero. The committed files
are not edited. Each run takes about 20 s, most of it the build, and you can
start the whole set with ``bash tests/restart/plant.sh``.

In the first run on commit ``a5fe31d`` the duplicated word passed. The plant
makes the lane's fetch unit advance its next word on the grant instead of on
the request. A lane that waits at the writer then asks for each word twice and
skips the word after it. The scoreboard compared every returned word with the
ring slot at its grant, which was right both times, and did not check the
order in which a lane asks for words:

::

   clk_core             10        5 cycles         597661         0           0          0
   RESTART PASS

The scoreboard now follows the restart of each fetch unit and the word that it
loads, and expects every later request to be for the word after the previous
one. A request behind that word counts as repeated words and one ahead of it
as skipped words, both on the ``clk_core`` row. The run prints the number of
requests checked in order and fails if there are none. The same plant then
fails:

::

   FAIL 69.890 us  request order lane 0 A: expected word 2218, seen word 2217, 1 words repeated
   FAIL 70.355 us  request order lane 0 A: expected word 2220, seen word 2221, 1 words skipped
   clk_core             10        5 cycles         597661     61295       61380          0

With that change, ``tests/restart/plant.sh`` with its defaults prints
``PLANT PASS``:

============ ================================================ ================================= ==========================================
Fault        Where planted                                    Expected failure                  Seen
============ ================================================ ================================= ==========================================
none         -                                                ``RESTART PASS``, every count 0   ``RESTART PASS``
lost         capture packer, a word whose second half is a    lost above 0 on both sample       lost 2,388 (A) and 2,349 (B)
             gap is not written                               clocks
duplicated   lane fetch, next word advances on the grant      duplicated above 0 on             duplicated 61,380 and lost 61,295
                                                              ``clk_core``                      on ``clk_core``
corrupted    capture packer, the first half of a word takes   corrupted above 0 on both         corrupted 2,168 (A) and 2,184 (B)
             the pin data, not zero, in a gap                 sample clocks
resume       capture, a 64-cycle settle count after the       longest resume above 64 cycles    75 cycles (A) and 74 cycles (B)
             capture reset before the first store             on both sample clocks
============ ================================================ ================================= ==========================================

Both antennas share the capture unit, so the three capture plants show on
both sample rows. Only the duplicated plant also counts on another column,
because the fetch skips the word after each repeated one. The other plants
fail on their own column and on no other count. Some lines from their logs:

::

   FAIL 3.821 us  samples skipped clk_smp_a: expected next cycle pair, seen 2 cycles skipped
   FAIL 1.044 us  word data clk_smp_b: expected 59e00000 (word 24), seen 59e0d0cb
   FAIL 1.274 us  capture start clk_smp_a: expected first word from cycle 15 (release at 15), seen cycle 78
   failed check resume clk_smp_a                         10

The resume plant also fails the capture start check, because the first word
after every reset, the one after power-on included, begins 63 cycles late.

The unplanted run (``tests/restart/run.sh`` with its defaults, seeds 1 and 2)
passes with the strengthened scoreboard, with the same counts as on commit
``2a376e0`` in the record *Restart simulation*. It checks 3,000,798 (seed 1)
and 3,060,168 (seed 2) lane requests in order. A run of the script with the
cell models missing ended with ``PLANT FAIL`` and "no scoreboard table" on
every copy.

The following was not planted or is still not checked:

* No fault was planted in the dump writer or the hand-off, so the ``hclk``
  row has not been seen to fail.
* The repeated-word checks of the sample rows (word index and samples) and the
  written-twice check of the dump words have still not been seen to fail. The
  duplicated plant fails only the new request order check.
* No fault was planted on the read data path (arbiter, crossbar), in the clock
  stop, or in one antenna alone. The resume plant delays the capture only, not
  the core after a clock stop.
* The scoreboard does not check the word at which a fetch unit restarts, nor
  the words between the fetch buffer and the correlator. A lane that starts one
  word off, or drops a word from its buffer, still passes.
* The plants were run with seed 1 only. The lost and corrupted plants act on
  gap cycles, not on restarts, and fail within the first microseconds.
