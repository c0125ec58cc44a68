Bench checks for the AHB slave at a reset
=========================================

Release 1.1 changes how the AHB slave answers while it is in reset and around
each soft reset (*Traunsee-COR interface*, section *The AHB slave at a
reset*). The top-level testbench now checks that behaviour inside its existing
runs, so the count of runs stays at twelve. The change is ``eco/tb.patch``
against ``tb/traunsee_cor_tb.sv`` (645 lines of unified diff, 489 lines added
and 44 removed). It was run with ``tb/run.sh`` (Verilator 5.046) on copies of
``design.json``, ``model/``, ``rtl/`` and ``tb/``, once with ``eco/rtl.patch``
applied and once on the RTL of release 1.0, each with its own ``BENCH_BUILD``
folder. Single runs reused the binary that ``tb/run.sh`` built, with the
plusargs of ``design.json``.

How the checks drive the bus
----------------------------

Around each reset a scripted master issues transfers back to back. It holds an
address phase while ``hready`` is low and samples ``hreadyout``, ``hresp`` and
``hrdata`` 0.5 ns before every ``hclk`` rising edge. Each transfer has a
planned edge, an expected response, an expected count of cycles with
``hreadyout`` low and, for a read, expected data under a mask. ``por_n`` falls
3 ns after an edge and rises 10 ns after one, inside the 2 ns to 12 ns that the
specification gives (``+por_release_ns`` sets another value). A failure prints
a ``BENCH FAIL`` line that names the reset, the transfer and the edge, for
example::

   BENCH FAIL: power-on reset in mid-traffic, write to ID in its first ERROR cycle when por_n falls: expected ERROR, got hresp 0

A transfer sampled in reset takes the two cycles of an ERROR, so a stream of
transfers reaches either the first or the second edge after ``por_n`` rises,
never both. The number of transfers while ``por_n`` is low is chosen so that
the stream reaches the edge that the call asks for.

New checks
----------

The power-on reset at the start of every run carries checks 1 to 5. The
``resets`` run adds four power-on resets in mid-traffic at the minimum length
of 100 ns, with the lanes running before the last of them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Check
     - Run
     - Reset
     - Expected
   * - 1. Response on every edge of the reset
     - all (power-on), ``resets``, ``core_reset``, ``limits``
     - ``por_n``, each soft reset
     - ``hreadyout`` high and OKAY outside an ERROR, and every ERROR two
       cycles long. For ``por_n`` from the first edge after the fall to the end
       of the ERROR of the transfer on the first or second edge after the
       rise, for a soft reset from the edge that sets the bit to the edge that
       clears it.
   * - 2. Transfers while ``por_n`` is low
     - all
     - ``por_n``
     - ERROR, read data 0, and every register written (``IRQ_ENABLE``,
       ``THRESHOLD``, lane 1 ``DELAY``, ``INTEG_LEN``, lane 0 ``PHASE_RATE``,
       lane 2 ``DELAY_RATE``) reads its reset value afterwards.
   * - 3. Transfer on the first edge after ``por_n`` rises
     - all
     - ``por_n``
     - ERROR, read data 0. An ``ID`` read in most runs, an ``ARM`` write in
       ``registers``, and both in ``resets``.
   * - 4. Transfer on the second edge after ``por_n`` rises
     - ``resets``
     - ``por_n``
     - ERROR, read data 0, once as an ``ARM`` write and once as an ``ID``
       read.
   * - 5. First transfer after the reset (third or fourth edge)
     - all
     - ``por_n``
     - Served. An ``ID`` read returns ``0x54434F52``, an ``ARM`` write gets
       ERROR because ``CORE_READY`` is 0. A later ``THRESHOLD`` write takes
       effect, and ``ARMED`` is 0 once ``CORE_READY`` is 1.
   * - 6. ``por_n`` falls in an address phase, in the data phase of a read,
       and in the first and second cycle of an ERROR
     - ``resets``
     - ``por_n``
     - The transfer sampled after the fall gets ERROR. A read under way stays
       OKAY without a wait state (its data is not compared), and an ERROR
       under way keeps both cycles.
   * - 7. Transfers during ``SOFT_RESET_CORE`` (4 and 9 cycles)
     - ``core_reset``, ``resets``
     - core
     - ``RELEASE``, model and ``ARM`` writes and buffer reads get ERROR, and
       the model register keeps its value. ``CTRL`` is served and
       ``STATUS.CORE_READY`` reads 0. ``STATUS`` on the edge that starts the
       reset still reads ``CORE_READY`` 1.
   * - 8. First transfer after ``SOFT_RESET_CORE``
     - ``core_reset``, ``resets``
     - core
     - An ``ARM`` write on the edge that ends the clearing write's data phase
       gets ERROR.
   * - 9. Transfers during ``SOFT_RESET_A`` and ``_B`` (4 cycles)
     - ``resets``, ``limits``
     - capture
     - A model write on the edge that starts the reset is served and reads
       back afterwards. ``CTRL`` shows the bit, and an ``IRQ_ENABLE`` write is
       served.
   * - 10. First transfer after ``SOFT_RESET_A`` and ``_B``
     - ``resets``, ``limits``
     - capture
     - An ``ID`` read on the next edge returns ``0x54434F52``.

Checks that moved
-----------------

``power_on`` expected release 1.0, in which the first access after ``por_n``
rose waited until the slave left reset and was then served. It now expects
ERROR with read data 0 on the first edge and the served access on the third.
The existing checks inside ``core_reset`` and ``capture_reset`` (``RELEASE``
and model write during a core reset, ``ARM`` in the first cycle after the core
reset, ``ID`` in the first cycle after a capture reset) keep their names and
expectations and are now transfers of these sequences. The old bench placed
the "first cycle" access one edge late, on the second edge after the clearing
write's data phase.

The ``registers`` run wrote ``IRQ_ENABLE`` without updating the copy against
which the host compares ``irq``. An earlier version of these checks, with a
longer power-on sequence, moved the host's periodic service into the loss
check of that run::

   [     5.156 us] BENCH FAIL: irq 1 with IRQ_STATUS 0x01 and IRQ_ENABLE 0x00

The run now updates the copy after each such write. ``+error_limit`` raises
the number of failures after which a run stops (12 by default).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 46

   * - RTL
     - Bench
     - Runs passed
     - First failing line
   * - ``eco/rtl.patch``
     - with ``eco/tb.patch``
     - 12 of 12
     - 
   * - release 1.0
     - with ``eco/tb.patch``
     - 0 of 12
     - ``power-on reset: hreadyout 0 hresp 0 on edge 0 of the sequence,
       inside the reset``
   * - ``eco/rtl.patch``
     - release 1.0
     - 2 of 12
     - ``ID in the first cycle after por_n: 0x00000000`` (ten runs)

On release 1.0 every run stops at its first power-on reset, with the same
first lines in each (times from ``workload``)::

   [     0.205 us] BENCH FAIL: power-on reset: hreadyout 0 hresp 0 on edge 0 of the sequence, inside the reset
   [     0.505 us] BENCH FAIL: power-on reset, IRQ_ENABLE write while por_n is low: address phase taken on edge 3 after por_n rose, planned on edge 0 of the sequence
   [     0.505 us] BENCH FAIL: power-on reset, IRQ_ENABLE write while por_n is low: expected ERROR, got hresp 0

With ``+error_limit=1000`` the ``resets`` run on release 1.0 goes on to the
resets in mid-traffic, where the checks of the cut transfers fail too (70
failures in all), for example::

   BENCH FAIL: power-on reset in mid-traffic: hreadyout 0 hresp 0 on edge 1 after por_n fell, inside the reset
   BENCH FAIL: power-on reset in mid-traffic, ID read under way when por_n falls: 8 cycles with hreadyout low, expected 0
   BENCH FAIL: power-on reset in mid-traffic, write to ID in its first ERROR cycle when por_n falls: expected ERROR, got hresp 0
   BENCH FAIL: power-on reset in mid-traffic, ARM on the second edge after por_n rises: expected ERROR, got hresp 0

The release 1.0 bench on the patched RTL fails in ten runs on its expectation
of a served ``ID`` read in the first cycle. ``resets`` and ``registers`` pass,
because their first access there is an ``ARM`` write, which gets ERROR under
both forms.

Run times of the patched RTL, each run alone, on a shared machine:

=================== ====== =================== ======
Run                 Time   Run                 Time
=================== ====== =================== ======
``workload``        0.32 s ``core_reset``      0.36 s
``epochs``          0.44 s ``model_writes``    0.13 s
``handoff``         0.34 s ``resets``          0.87 s
``limits``          0.85 s ``ticks``           0.41 s
``loss`` (seed 1)   0.39 s ``registers``       0.02 s
``stops``           2.85 s ``loss`` (seed 2)   0.28 s
=================== ====== =================== ======

The twelve runs took 7.3 s together, and ``tb/run.sh`` reported 7 s for them.
A build took about 7 minutes on the shared machine, and 80 s when it was idle.
The same twelve runs also pass in the simulator, in four states from X.

Seen to fail on other bad inputs
--------------------------------

Release 1.0 and the patched RTL answer alike in every soft reset, so the soft
reset checks were tried on faults planted in a scratch copy of the patched
slave, one at a time behind a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First failing line (``resets``, or ``limits`` where given)
   * - ``hreadyout`` low while ``SOFT_RESET_CORE`` is 1
     - ``SOFT_RESET_CORE: hreadyout 0 hresp 1 on edge 4 of the sequence,
       inside the reset``
   * - Core writes judged without the core reset bit
     - ``SOFT_RESET_CORE, ARM during a core reset: expected ERROR, got hresp
       0``
   * - Core writes also refused in a capture reset
     - ``SOFT_RESET_A, model write during a capture reset: expected OKAY, got
       hresp 1``
   * - ``ID`` reads 0 while a soft reset bit is 1
     - ``SOFT_RESET_B, ID in the first cycle after a capture reset: read
       0x00000000, expected 0x54434f52`` (``limits``)

The first form of the slave change, which answered a transfer in reset with
OKAY and reset the response flops (*Traunsee-COR design review*, items E2 and
E3), fails in all twelve runs. Its own new assertion stops ``resets`` at the first
``hclk`` edge from the random start that the run uses. Started from all ones
(``+verilator+rand+reset+1``), ``resets`` shows, among others::

   BENCH FAIL: power-on reset in mid-traffic, write to ID in its second ERROR cycle when por_n falls: expected ERROR, got hresp 0
   BENCH FAIL: power-on reset in mid-traffic: hreadyout 1 hresp 0 on edge 1 after por_n fell, inside the reset

Not checked
-----------

* Only a ``por_n`` rise 10 ns after an edge was run in the twelve runs. The
  edges of the 2 ns to 12 ns window, and a rise outside it, where the slave
  may leave reset an edge early or late, were not. The simulation has no
  clock tree or ``por_n`` delay.
* A transfer sampled shortly after ``por_n`` falls, before the reset reaches
  the register file, is not placed (the fall comes 17 ns before the next
  edge). The read data of a read under way at the fall is not compared,
  since it is not defined.
* That a write under way when ``por_n`` falls has no effect cannot be seen,
  because the reset clears the register anyway. An ``ARM`` write refused in
  reset is seen only as ``ARMED`` 0 after ``CORE_READY`` rises.
* A buffer read on the edge that starts a core reset is not placed. It sees
  the ownership from before the reset, which the bench knows only from its
  last service.
* The response edges are watched from the fall of ``por_n`` or the setting
  write to the first transfer after the reset. The rest of a core reset, up
  to ``CORE_READY``, relies on the bench's existing per-transfer checks, and
  a sample clock loss has no watched sequence.
* The combined soft reset (``CTRL`` bits 8 to 10 together) in ``resets`` keeps
  its earlier form.
* The sign-off bench and mutant draw were not run with this bench.
