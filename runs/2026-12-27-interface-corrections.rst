Interface corrections
=====================

*Traunsee-COR interface* was read against the behaviour of release 3.2's RTL,
which release 3.3 keeps in every point below, and corrected where it said
something else or left a rule open. No RTL, bench or layout changed.

.. list-table::
   :header-rows: 1

   * - Section
     - Correction or rule added
   * - Ports, *Clock loss, restart and stop*, *The AHB slave at a reset*
     - ``clk_core`` is rated at 160 MHz (6.25 ns): the loss flag comes within
       24 core cycles (150 ns), ``por_n`` reaches its synchronizer within
       6.25 ns (the maximum delay of ``constraints/common.sdc``), so a
       ``por_n`` that rises 2 to 14 ns after an edge is first sampled on the
       next edge
   * - *Integrations*, flags
     - For ``GAP``, a lane's integration lasts until the lane has taken its
       last step of it; a later change counts for its next integration
       (``gap_waiting`` in ``cor_lane``). A status-only record carries no
       ``TICK``. A sample clock lost during a clock stop ends the lane with
       ``STOP`` alone.
   * - *Integrations*, events
     - A capture reset, the capture restart and the end of a clock stop
       discard every lane's pending model, idle lanes' too; an overrun or a
       disable only the ended lane's
   * - *Lane operation*
     - A lane behind its writers is granted after the lanes that wait at a
       writer, steps at little more than the input rate and can stay behind
       for milliseconds (figures below)
   * - *Models*
     - A model armed while its lane is disabled stays pending through the
       ticks meanwhile; an idle lane defers a copy only while a tick's stamps
       are in flight
   * - *Epoch ticks and the time base*
     - A lane that holds a model armed during a capture reset may start at a
       tick during that reset and end with ``CLOCK`` at the restart, or stay
       idle
   * - *Dump records*
     - A discarded short integration takes no sequence number. A lane that was
       not active in an integration gets ``DISABLED`` if it is disabled when
       its record is written, and ``IDLE`` otherwise.
   * - *Dump hand-off*
     - The first integration after a reset goes into buffer 0. Each lane's
       record is written when that lane finishes the integration, so the
       buffer check is made when the first lane finishes it. A release clears
       ``HOST_OWNS[b]`` on the edge that ends the ``RELEASE`` write's data
       phase, so a buffer read sampled on that edge gets ERROR.
   * - Plan, *Rates*
     - The sentence that the margin lets a lane catch up now says when it
       does not, with the figures below

Catch-up rate
-------------

The rate of a lane behind its writers was measured with a scratch test in a
copy of the bench, not kept in the repository. It ran the patched RTL of
release 3.3 at 6.25 ns with three lanes: lanes 0 and 1 at K = +128 and
+138 wait at the B writer, lane 2 runs at K = +1,920 for four record sets and
is then switched at a tick to K = +148, which leaves it 1,793 samples behind.
The test sampled the lanes' A positions every 100 ns from the design's inside::

   CATCHUP start at 148.297 us, lane 2 behind lane 0 by 1793
   CATCHUP lane 2 advanced 111143 samples in 854.800 us: 130.02 Msample/s

So the lane stepped at 130.0 Msample/s, 2 Msample/s above the input, for
0.85 ms (27 integrations of 4,096 samples). With every lane behind, the
``workload`` run of the bench gives ``lane_msps`` 140.79 at 6.25 ns over three
integrations. The same scratch test at 7.5 ns had not caught up after 1.3 ms
and was stopped by the bench's watchdog, so no figure is given for 133 MHz.

Delay rate
----------

A second scratch test in the same copy of the bench armed lane 0 at
``DELAY`` 0 with one ``DELAY_RATE`` a run, beside lanes 1 and 2 at K = +20
and -20 waiting at their writers, and ran 400 us, in which the 45-bit delay
wraps several times at the higher rates. The bench's own scoreboard judged the
records.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Rates (samples per sample)
     - Result
   * - 6.25 ns
     - 0.05, 0.2, 0.35, 0.45, 0.49, 0.4999, -0.2, -0.45, -0.49, -0.4999
     - BENCH PASS, no ``OVERRUN``
   * - 7.5 ns
     - 0.30, 0.36, 0.40
     - BENCH PASS
   * - 7.5 ns
     - 0.38, 0.42, 0.49
     - ``OVERRUN`` of lane 0 after 229 to 276 us

The fetch bound of the plan (section *Rates*) says every rate is safe at
6.25 ns and rates up to 0.39 at 7.5 ns. The failure at 0.38 and the pass at
0.40 at 7.5 ns show that near the bound the outcome depends on where the
wraps and dumps fall, so the interface gives 0.35 as the rate above which a
slower clock can end a lane. Only three lanes were run, as built, and only
one lane had a rate.

Not done
--------

No change was checked by a test of its own, and the catch-up figure at
7.5 ns was not taken.
