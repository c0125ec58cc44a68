Traunsee-COR design review
==========================

The plan was reviewed before design work against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that a case showed, the fix
that the plan and the specification took, and the test or run that covers it.
Bench runs are named as ``traunsee_cor_tb`` takes them (``+test=NAME``).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - O1
     - With five-cycle latency and a word every four cycles, a lane keeps two
       reads in flight. Bank 0 grants lane 1 late under contention in the same
       cycle that bank 1 grants its next word, and both land in lane 1's one
       crossbar register, so a word is lost and the order breaks.
     - A lane keeps at most one request per antenna waiting for a grant, so it
       is granted at most once per cycle and its words return in order.
     - Runs ``workload`` and ``handoff``; arbiter assertion that no lane is granted twice in
       a cycle.
   * - O2
     - Re-latching the word counts at every epoch moves the A-B alignment by up
       to 4 samples, because counts are in words and arrive two cycles late.
     - Each tick is stamped in samples in both capture domains. The first tick
       of a pass fixes the A-B offset, later ticks only place the model switch.
     - Run ``epochs``: a fixed delay across several ticks at varied clock
       phases, with the lag peak checked at every record.
   * - O3
     - Choosing the next buffer at the hand-off halves the host's time: a host
       that takes 1.2 ms per 1 ms integration loses every other integration.
     - The release is checked when the next integration's first record is
       about to be written, and the integration is dropped only if both
       buffers are still held.
     - Run ``handoff``: a late release that still avoids a drop, and one too
       late that gives exactly one counted drop.
   * - O4
     - A delay near the ring's edge overruns at the first dump, and the
       hand-off waits for the lane that overran.
     - The usable delay is bounded by the ring less both guards and the
       largest backlog, and clipped and flagged beyond. A lane that overruns
       writes a status-only record.
     - Run ``limits``: the largest delay through several dumps, and one beyond
       it.
   * - L1
     - A loss monitor on ``clk_core`` stops with the core clock, so a re-slew
       between passes goes unseen and the lanes integrate across the gap.
     - The monitors run on ``hclk``, hold the capture logic in reset and raise
       ``irq`` with the core stopped.
     - Run ``loss``, with the core running and stopped; restart simulation.
   * - L2
     - A 100 ms clock stop is 3,200,000 words, 54,272 modulo 65,536, so the
       lane reads itself as ahead, stalls and continues its old integration
       with new data.
     - A clock stop ends every active lane's integration with ``STOP``, the
       lanes restart from the next tick's reference, and the counts are
       ignored for 3 cycles after the restart.
     - Run ``stops``, with stops of several lengths including one over 2^16
       words.
   * - L3
     - A capture reset clears the Gray register from an arbitrary value, so
       the core can see any mix of bits and then reads the writer as far
       behind.
     - Count, Gray copy, restart count, gap count and alive toggle are reset by
       ``por_n`` alone, the core freezes its view during a capture reset, and
       the restart ends the lanes' integrations with ``CLOCK``.
     - Run ``loss``; restart simulation scoreboard.
   * - L4
     - After an odd number of hand-offs a core reset clears the core's toggle,
       ``hclk`` sees a phantom hand-off, and the core then writes the buffer
       that the host is reading.
     - A core reset resets both ends of every core-``hclk`` handshake, the
       ``hclk`` ends are held until the core has left reset, and arm and
       release writes get ERROR meanwhile.
     - Run ``core_reset``: soft resets after odd and even counts, and an
       access in the first cycle after the reset ends.
   * - L5
     - Model values cross to the core without ownership: a write during the
       copy tears the phase by up to pi.
     - Arming hands the model registers to the core until the applied toggle
       returns, and writes meanwhile get ERROR.
     - Run ``model_writes``: model writes in every cycle around an arm, with the core
       running and stopped.
   * - B1
     - An alive toggle reset straight from ``por_n`` has an untimed or
       disabled reset arc.
     - A second reset synchronizer per sample domain, released by ``por_n``
       alone, resets the toggle and the counts.
     - Sign-off timing (recovery and removal) in both modes.
   * - B2
     - Scan ports timed against ``clk_core`` in ``func`` give ``scan_in[6]``
       into a ``clk_smp_a`` flop a 0.625 ns window.
     - ``scan_en`` and ``test_mode`` are held at 0 by case analysis in
       ``func``, and each scan port is timed against its chain's clock.
     - Sign-off constraint checks in ``func``; the early check in CI.
   * - R1
     - With one pending copy, a model armed soon after a tick overwrites the
       model that a lane far behind the writer has not yet switched to.
     - From a tick until the lane reaches the tick's index, the core defers
       copying a newly armed model and holds ``ARMED``.
     - Run ``ticks``: an arm soon after a tick is applied at the following
       tick.
   * - R2
     - A packer that skips cycles with ``valid`` low shortens one stream, so
       the A-B alignment is lost for the rest of the pass without any flag.
     - Every cycle after the capture start is stored, a cycle with ``valid``
       low as zeros, and the gap count marks the integrations around it
       (``GAP``).
     - Run ``ticks``.
   * - R3
     - A step between two legal delays of +/-3,000 samples puts a lane's older
       stream 6,000 samples behind, outside the ring, with no way back.
     - The delay bound is halved to +/-1,920 samples, so any legal step stays
       in the ring, and a lane that overruns stays idle until a tick with a
       newly armed model.
     - Run ``workload``: a step from +1,900 to -1,900 samples on every lane.
   * - R4
     - After a clock loss or stop a lane restarts with a stale model and
       reports good sums with an arbitrary fringe phase.
     - A tick without a pending model leaves the active model running. After
       a loss, stop or overrun the lane stays idle until a tick at which it
       holds a model armed since the event.
     - Runs ``loss`` and ``stops``: lanes idle until re-armed.
   * - R5
     - The effect of a tick inside an integration is undefined, and the
       stamp's one-cycle jitter makes it routine.
     - Each accepted tick ends the running integration with its true step
       count (``TICK``) and restarts the count. An integration shorter than
       1,024 steps is discarded and counted in ``SHORT_COUNT``.
     - Run ``ticks``.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - O5
     - The header does not fit in 4 words: the model alone takes 4.
     - A 6-word header, 22-word records, 110 of 256 words at five lanes.
     - Every bench run that checks records.
   * - O6
     - With the rate added to a Q13.19 delay, the rate step is 244 samples per
       second.
     - A rate step of 2^-32 samples per sample, with the delay accumulated in
       45 bits.
     - Model self-test; run ``workload`` with a small rate over whole
       integrations.
   * - B3
     - A 2,400 x 1,600 die gives 50.3% utilization, and at 52% the north arm
       is 708 um against a 720 um stack.
     - The outline follows 52% on the L, the B channels are 60 um (668 um in
       all), and bank B0 moves into the elbow if the height falls short.
     - Floorplan check in CI.
   * - B4
     - A core-clock monitor, a crossing to ``hclk``, a status register and a
       registered ``irq`` add up to 186 ns against 180.
     - The monitor runs on ``hclk`` and sets the status bit and ``irq`` on one
       edge; the chain is 142 ns.
     - Bench figure ``loss_flag_cycles``.
   * - B5
     - The SRAM read margin is 1.1 ns, not 1.3, at the worst slew and load.
     - A 1.1 ns budget, and each macro's clock and read-data registers on
       shared leaf buffers with a local skew of 0.15 ns at most.
     - Placed and routed timing of the read paths; the clock skew script.
   * - D1
     - A lane at the top of its window is about 16 samples behind the writer,
       and a tick's stamps take about 11 samples to return, so the lane could
       pass the tick's index before it is known.
     - Every lane holds from an accepted tick until its stamps have returned.
     - Run ``epochs``.
   * - D2
     - Lanes at different delays finish an integration up to 3,950 samples
       apart, so a short integration could let one lane start the next record
       set while another still writes the last.
     - ``INTEG_LEN`` is at least 4,096 samples and ticks at least 8,192 core
       cycles apart, so only one buffer is written at a time.
     - Run ``limits``.
   * - D3
     - A lane whose clock is gated off never answers an arm, so ``ARMED``
       would stay set.
     - The model handshake runs on the ungated ``clk_core`` inside the lane.
     - Run ``model_writes``.
   * - D4
     - A lane started by a tick soon after a capture start, with a large
       negative delay, reads ring words from before that start (another pass,
       or power-on contents) and reports them as good sums.
     - The time base holds the first word of each capture start, and a word
       before it counts as overwritten (``OVERRUN``). The first tick after a
       capture start comes at least 16 us after it.
     - Run ``limits``: a lane ticked a few microseconds after a capture
       restart of B, at -1,920 samples, must overrun.
   * - D5
     - The capture start of D4 is compared with the lanes' word index modulo
       2^16, so after 32,768 words (1 ms) of running every word reads as older
       than the start and every lane overruns.
     - The time base keeps the start within one ring (1,024 words) of the
       word count.
     - Restart simulation (18 ms of load per seed).
   * - D6
     - A scan chain that ends on an SRAM read-data register drives its
       ``scan_out`` in functional mode with the macro's output, which is
       unknown from reset until the first read.
     - The stitching puts the read-data registers at the head of their
       chains, as it does with the synchronizers' first stages.
     - Four-state reset simulation of the final netlist (``make xprop-sim``).
   * - D7
     - ``SOFT_RESET_CORE`` is written while ``clk_core`` is stopped, and the
       request falls a few cycles after the clock runs again. The time base
       ignores clock events for 15 cycles after its reset, so the end of the
       stop never reaches the lanes, each lane keeps deferring its model
       copy, and ``ARMED`` stays 1: no lane starts again.
     - Open. Release 2.0 keeps its frozen RTL. Until a fix, hold the request
       for at least 40 core cycles after the clock runs again
       (*Traunsee-COR integration notes*, section *Clocks*).
     - Run ``core_reset`` (fails on release 2.0).

AHB slave at a reset (release 1.1)
----------------------------------

The change of release 1.1 to the AHB slave's reset behaviour was reviewed in
the same way, against the AMBA reset rule and the rule that no port accepts a
transfer while the logic behind it is in reset, before the RTL patch. A second
review read the revised specification and the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Release 1.0 holds ``hreadyout`` low while the slave is in reset and
       for two ``hclk`` edges after ``por_n`` rises. A fabric that selects
       the block by default, or decodes to it while it leaves reset itself,
       stalls the whole bus in that window.
     - ``hreadyout`` is high through every reset, outside the two cycles of
       an ERROR response.
     - Run ``resets``: ``hreadyout`` checked on every edge while ``por_n`` is
       low and after it rises, and through each soft reset.
   * - E2
     - serious
     - The first form of the fix answered a transfer sampled on the first or
       second edge after ``por_n`` rises with OKAY and no effect. A master
       that leaves reset first loses its first writes without a sign.
     - An access sampled while the slave is in reset gets ERROR and has no
       effect. Two response flops have no reset for this.
     - Run ``resets``: a write and a read on each of the first two edges and
       on the third edge; assertion ``a_error_in_reset``.
   * - E3
     - serious
     - With ``por_n`` falling in the second cycle of an ERROR response, the
       master saw ``hresp`` low at the end, a malformed response.
     - The flops that hold the response have no reset, so a response under
       way ends as it began.
     - Run ``resets``: ``por_n`` falls in each cycle of a transfer.
   * - E4
     - minor
     - The edge on which a soft reset starts was not given. On it, a model
       or ``ARM`` write already gets ERROR while a buffer read and ``STATUS``
       still see the state from before.
     - The specification gives the start edge and what each access sees on
       it. The RTL is unchanged there.
     - Run ``resets``: a transfer right after the write that sets each soft
       reset bit.
   * - E5
     - minor
     - The edge count after ``por_n`` rose rested on the plan's 2.7 ns tree
       budget and left out the delay of ``por_n`` inside the block, which its
       constraint bounds at 7.5 ns.
     - The count is given for a ``por_n`` rising 2 ns to 12 ns after an edge,
       from the maximum delay and the layout's ``hclk`` insertion. Outside
       that window a transfer on the edge in question gets ERROR or is
       served, never lost.
     - Run ``resets`` releases ``por_n`` 10 ns after an edge.
   * - E6
     - minor
     - The read data of a read whose data phase meets the fall of ``por_n``
       changes inside the fabric's setup window.
     - The specification states that such read data is not defined.
     - Nothing to test.
   * - E7
     - serious
     - Without a reset, the response flops keep an ERROR under way for its
       second cycle after ``por_n`` falls, and start unknown at power-up, so
       ``hreadyout`` can be low for a cycle in reset.
     - A master held in reset drives IDLE and ignores that cycle, and
       ``hclk`` must run for three cycles while ``por_n`` is low. Both are
       stated in the specification. Forcing ``hreadyout`` from ``por_n``
       itself was tried and dropped, because a path from ``por_n`` to
       ``hreadyout`` cannot meet the 7.5 ns bound on ``por_n`` and the 8 ns
       output budget together.
     - Four-state reset simulation of the final netlist (``make xprop-sim``);
       run ``resets``.
   * - E8
     - minor
     - A transfer sampled on an edge shortly after ``por_n`` falls, before
       the reset reaches the register file, gets OKAY, not the ERROR that the
       specification first promised.
     - The specification states it. The transfer still has no effect.
     - Not placed by the bench.
   * - E9
     - minor
     - In scan test the register file is not in reset while ``por_n`` is
       low, so a transfer is served there.
     - The specification's reset rules are given for ``test_mode`` low.
     - Nothing to test in functional mode.

Clock gating (release 2.0)
--------------------------

The clock-gating plan of release 2.0 (the plan, section *Clock gating*) was
reviewed before its RTL was written, by a reviewer without part in it, who
worked each gated bank, the gates' place in the trees, the enables' timing at
both corners, scan, resets, clock stop and clock loss through the plan and the
RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The 12 gates of the model registers hang on the ``hclk`` tree like
       any flop, so the 384 registers behind them arrive 0.50 to 0.63 ns
       after the other ``hclk`` sinks (gate, driver, leaves). That is up to
       0.97 ns of skew against the 0.6 ns limit.
     - The ``hclk`` pin feeds two trees, one for the registers and one for
       the gates, each from a root buffer of its own, and the earlier tree
       is padded until both agree, as for ``clk_core``.
     - Clock check at every corner and mode (``make clock-corners``) and
       sign-off's clock check, on the release 2.0 layout.
   * - G2
     - serious
     - The rule that every enable holds the inverted regional reset also
       reaches the three lane gates, whose clock pins arrive about 2.2 ns
       before the regional reset stages. The reset net reaches lane 0 about
       5.4 ns after its stage's clock, against about 4.85 ns allowed, a
       slack of about -0.6 ns.
     - The lane gates keep the enable of release 1.1, a register that
       resets to 1, and take no reset term. For the bank gates the reset
       term is a timed path like the model copy.
     - Sign-off's gating setup slack at the slow corner in both modes.
   * - G3
     - minor
     - The plan counted 0.35 ns between a gate's clock and its registers'
       clocks, which leaves out the leaves (0.50 to 0.63 ns in all), and
       the gate trees of the north arm need more than two levels. The
       target window of 2.6 to 3.2 ns allowed the whole skew limit.
     - The plan gives the corrected margins. The bank gates of a region are
       fed from the input of the branch's last repeater, the insertion target
       is 3.35 ns and the spread target that of release 1.1 plus 0.1 ns
       (0.47 ns). The layout reached 3.053 ns and 0.236 ns.
     - Clock check at every corner and mode on the release 2.0 layout.
   * - G4
     - minor
     - The model registers of the AHB slave cross to ``clk_core`` as levels,
       yet are gated, against the plan's list of what never gates.
     - The list names toggles alone. The model registers are held by the
       ``ARM`` handshake (writes get ERROR while armed), so a gate on their
       clock changes nothing for the crossing.
     - Sign-off's crossing check (qualified crossing ``u_ahb.model``).
   * - G5
     - decision
     - Whether a reset of the AHB response flops (``error_first``,
       ``error_second``, ``data_write_integ_len``) keeps both the AMBA rule
       (``hreadyout`` high in reset) and the ERROR rule for a transfer in
       reset. A flop held at 0 by a reset cannot record a transfer sampled
       inside that reset: reset by the synchronized ``hclk`` reset, a
       transfer on the first edge after ``por_n`` rises gets OKAY with no
       effect (E2); reset by ``por_n`` itself, a transfer while ``por_n`` is
       low gets OKAY, and the release cannot meet recovery and removal; a
       reset of ``error_second`` alone cuts the ERROR to one cycle; any
       reset cuts an ERROR under way when ``por_n`` falls (E3).
     - No reset form keeps both rules, so the flops stay without a reset, as
       in release 1.1. A master that drives IDLE in reset sees
       ``hreadyout`` high from the second edge and OKAY from the third.
     - Reset unit bench (``tests/resets``): an idle bus from power-up, and an
       out-of-range ``INTEG_LEN`` write whose ERROR ``por_n`` cuts in its
       first cycle; four-state reset simulation (``make xprop-sim``); run
       ``resets``.
