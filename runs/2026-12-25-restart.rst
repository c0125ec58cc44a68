Restart simulation
==================

``tests/restart/run.sh`` stops and restarts each sample clock and
``clk_core`` 50 times at random phase under sustained load, with all lanes
active and re-armed after each restart, ticks every 66 to 74 us and the host
releasing buffers at once. Its scoreboard watches the ring write ports, the
words that each lane receives and the dump records read over AHB. Sample
clocks stop for 0.2 to 5 us, and the core clock stops through the clock-stop
handshake.

On commit ``f7206f7`` the run failed from about 3.7 ms of simulated time on:

::

   FAIL 3678.624 us  record overrun: expected no overrun under this load, seen OVERRUN in lane 0

The lanes compared each word with the first word of the latest capture start
modulo 2^16, and after 32,768 words (1 ms) of running the comparison wrapped.
The bench's runs are shorter than that. The time base now keeps the start
within one ring (1,024 words) of the word count. On commit ``2a376e0``:

===================== ========= ============== ============= ==== ========== =========
Clock (seed 1)        Restarts  Longest resume Words checked Lost Duplicated Corrupted
===================== ========= ============== ============= ==== ========== =========
``clk_smp_a``         50        12 cycles      578,896       0    0          0
``clk_smp_b``         50        12 cycles      578,350       0    0          0
``clk_core``          50        5 cycles       3,000,789     0    0          0
``hclk`` (dump words) -         -              39,600        0    0          0
===================== ========= ============== ============= ==== ========== =========

Seed 2 gave the same verdict (591,910 and 592,188 sample words, 3,060,160 core
words, 455 integrations). Both seeds print ``RESTART PASS``.

An earlier version of the scoreboard expected the ``CLOCK`` record of a sample
clock loss only after the clock returned. The lanes end their integration as
soon as the capture logic is held, which the specification now states, and the
scoreboard checks that instead.

The scoreboard does not check the lag sums against the reference model, the
GAP and CLAMPED flags, the loss-flag latency or soft resets; the
top-level bench covers those. The record *Restart simulation with planted
faults* shows its checks failing on planted faults, and the lane request
order check that a planted duplicated word needed.
