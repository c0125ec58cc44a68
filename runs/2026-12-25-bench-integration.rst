First top-level bench runs
==========================

The top-level testbench met the complete RTL for the first time at commit
``241f7c6`` (``tb/run.sh``, Verilator 5.046). All twelve runs failed. Every
data record that arrived matched the reference model, so the failures lay in
the host side of the bench and in two design hazards.

Host side of the bench
----------------------

The bench's AHB master took the address phase as accepted at the first edge.
The slave holds ``hreadyout`` low while its own reset synchronizer is still
releasing, so the first access after ``por_n`` looked like a malformed ERROR:

::

   [0.236 us] BENCH FAIL: AHB  read 0x000: wait state on an OKAY transfer
   [0.256 us] BENCH FAIL: ID in the first cycle after por_n: 0x00000000

The master now extends the address phase while ``hreadyout`` is low, as
AHB-Lite requires, and fails if that lasts more than 2 cycles or happens after
reset. The specification gives this case in the table of requests that meet.

The ``handoff`` run set its buffer hold after the record that it waited for had
been counted, but before the host had released it, so the host kept a buffer
that it should have returned, and the block rightly dropped two integrations.
The hold is now decided by sequence number. In ``loss`` the bench looked at
``irq`` in the same cycle as its own write to ``IRQ_STATUS``, before the clear
had taken effect.

Design
------

Started from a random state (``+verilator+rand+reset+2``), ``resets`` failed at
the first core clock edge:

::

   [6000] %Error: cor_dump.sv:388: Assertion failed in traunsee_cor_tb.dut.u_dump

A zero-delay simulation resets an asynchronously reset flop only on an edge of
its reset or its clock. A soft-reset bit that starts at 1 holds a reset
synchronizer's input low with no edge, and the lanes' gated clock was off
during reset, so some lane flops were never reset. The lane now runs its gated
clock during reset, every RTL assertion is guarded by the reset of the cycle
before, and the bench gives ``por_n`` a second edge once ``hclk`` has cleared
the soft-reset bits.

The ``limits`` run from a random start then failed on its first record:

::

   [51.595 us] BENCH FAIL: record 0: no start among 121 candidates matches the model

A lane at -1,920 samples, started by a tick soon after the capture start, read
ring words written before that start. With a zeroed start state these happened
to match the bench's zero samples. The time base now holds the first word of
each capture start, and the lanes treat older words as overwritten
(``OVERRUN``); the first tick of a pass waits 16 us. This is row D4 of the
design review.

Results
-------

================================ ============ ============================================
Runs (``tb/run.sh``)             Before       After
================================ ============ ============================================
Passing, zero start              0 of 12      12 of 12
Passing, random start (3 seeds)  not run      11 runs x 3 seeds and ``resets`` x 12 seeds
================================ ============ ============================================

After the fixes the sign-off command's ``bench`` check passed 18 of 18 items
(``signoff run signoff/traunsee_cor.toml --only lock,design,bench``), with
``lane_msps`` 132.33, ``loss_flag_cycles`` at most 18, ``stop_ack_cycles`` at
most 8 and ``ahb_stopped_cycles`` at most 3.

On the frozen RTL (commit ``2a376e0``) all twelve runs also
passed in the team's four-state simulator (``tools/README.rst``), run by hand
with the same sources and the kit's SRAM model; that simulator is not part of
CI for the bench.
