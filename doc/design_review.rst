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
     - Fixed in release 2.1 (commit ``5a22b97``). The time base never masks
       the end of a stop, which cannot be false after a reset because its
       ``stop_seen`` starts from 0, and masks the capture events (held and
       restart count) only for the 3 cycles in which their synchronizers
       fill. Ticks stay ignored for 15 cycles, as specified. Releases 1.0 to
       2.0 keep the fault, and the integration notes give their rule.
     - Run ``core_reset``: the stopped-clock step (failed on release 2.0),
       the request's fall swept over edges 1 to 24 of the restarted clock,
       and a second stop raised after edges 4 to 20. On the release 2.0 RTL
       the sweep fails at edge 4. Section *Events inside the windows after
       a reset*.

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

160 MHz grade
-------------

The plan's section *160 MHz grade* was read by two reviewers without part in
it, who had only the requirements and the plan. They worked the timing
budgets, the cycle figures, the resets, the clock plan, the power goal and
the sign-off through it. Rows S1 to S6 came from the first. The second found
most of them as well and added S7 and S8. The plan carries every fix.
The grade has no layout yet, so the last column names the check that is to
cover each row.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The loss chain of 142 ns counts from the alive toggle's flop. From the
       sample clock's pin it also holds up to 3.5 ns of insertion, a
       crossing bounded only by 6.25 ns, and 0.6 ns of ``hclk`` skew:
       142 - 0.5 + 3.5 + 6.25 + 0.6 = 151.9 ns, 24.3 cycles against 24.
     - The alive toggles' crossing gets its own ``set_max_delay`` of 1.0 ns
       (0.48 ns in the trial). The chain becomes 146.6 ns, 23.5 cycles, and an
       own check reads it on the final layout and fails above 150 ns.
     - The grade's loss-chain check (``make loss-chain``): 144.888 ns,
       23.18 cycles, on the final layout of 3.0. The bench's ``loss`` runs at
       6.25 ns time the RTL only.
   * - S2
     - serious
     - The read budget took the trial's 5.62 ns clock-to-output, against the
       plan's worst of 5.85 ns: 6.25 - 5.85 - 0.225 - 0.34 = -0.165 ns on one
       edge. Moving the macro pin up one leaf gains only that leaf's 0.2 to
       0.25 ns, so the read was not shown to close.
     - The macro is clocked 0.45 ns before its registers from an earlier
       point of the tree, which gives +0.285 ns at 5.85 ns. The address and
       enable keep about 0.70 ns. The two-cycle read is decided on the
       trial with the new tree, before detailed routing.
     - The trial with both tree changes: +0.522 ns, +0.232 ns at 5.85 ns, so
       no two-cycle read. On the final layout the lead is 0.32 to 0.45 ns
       (0.40 sought, to keep the macros inside the spread, row S5) and the
       read keeps +0.402 ns, the address and enable +0.343 ns.
   * - S3
     - minor
     - Both tree changes cut hold margins that the plan called unchanged. A
       gate reached 1.15 ns later leads an early enable flop by as little as
       0.03 ns, and the earlier macro clock takes 0.45 ns from the read
       data's hold. The trial's hold figures predate both.
     - Each moved gate stays at least 0.15 ns before every flop of its
       enable. Gating hold and read-data hold at the fast corner are read
       as classes of their own on the trial with the new tree.
     - ``flow/path_classes.tcl`` on that trial: gating hold +0.540 ns,
       read-data hold +1.592 ns. Final layout: +0.585 and +1.635 ns.
   * - S4
     - minor
     - The power goal (58.9 mW) stood 0.049 mW over its estimate, which left
       out the padding that the remedy moved above the gates. There it
       toggles on every edge: 431 buffers at 6.8 uW, about 2.9 mW, would pass
       even 59.6 mW.
     - Only the 15 critical gates move, to existing lane branches, and the
       padding below them shrinks, so no ungated buffer is added. The plan
       gives 59.41 mW (scale 1.2) and 51.4 mW (only the truly clocked groups
       scaled) beside the goal.
     - Sign-off's ``power`` check of the grade: 56.82 mW. The macros' leads
       did add 21 ungated buffers (row S5), and the moved gates shed 36 pads.
   * - S5
     - minor
     - The plan said the spread stays within 0.47 ns, while 2.1's final
       spread was 0.491 ns, and a trial sink sits at 3.14 ns.
     - The plan states 2.1's figure, keeps 0.47 ns as the target, pulls the
       latest sinks in and moves the macros to the early end of the range.
     - ``make clock-corners`` on the grade's layout. Macros fed 0.45 ns
       before registers that sit early in their tree gave 0.819 ns. With the
       read registers delayed to the latest register the spread is
       0.510 ns, under the 0.6 ns limit but over the 0.47 ns target.
   * - S6
     - minor
     - The catch-up after a dump was said to take a fifth of the time. The
       spare capacity grows from 5.3 to 32 Msample/s, a factor of 6.
     - Corrected to a sixth.
     - Nothing depends on it.
   * - S7
     - minor
     - The lane-model fallback registered the fraction's carry, so the
       integer part took the carry one step late. At every integer crossing
       of a drifting delay the lane would select another B sample than 2.1,
       and the records would differ.
     - The fraction runs one step ahead (``frac + rate`` and its carry
       registered for the next step), so each integer add takes the carry of
       its own step.
     - The top-level bench and the lockstep run against 2.1, if the fallback
       is built.
   * - S8
     - minor
     - The grade's sign-off listed the sign-off command alone, so scan
       shift, the four-state simulation, the clock check, the restart
       simulation and the loss chain would not run at 6.25 ns.
     - The grade's ``make signoff`` runs every own check with its constraints
       and the restart simulation at 6.25 ns.
     - The grade's ``make signoff``.

Events inside the windows after a reset (release 2.1)
-----------------------------------------------------

Row D7 came from a window after a reset in which a unit ignored its inputs.
For release 2.1 the RTL was searched for every such window and for each event
that can fall inside one: a stop's start and end, a sample clock's loss and
return, ``SOFT_RESET_A`` and ``_B``, an epoch tick, and ``ARM``, model and
``RELEASE`` writes. Every RTL file was read against *Traunsee-COR interface*,
and the bench and scratch probes were run. The search found three more faults
(F1 to F3). The answers to the mutant survivors found two more that are not
tied to a reset (F4 and F5). All five are fixed in release 2.1, and each has a
bench step that fails on the RTL before its fix and passes after it. Three
questions that the specification left open are now answered in it: when the
16 cycles after a core reset start, that a core reset clears the tick spacing,
and what ``core_stop_ack`` does at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 20

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F1
     - A model whose copy lands while a tick's stamps are in flight is
       applied at that tick: an idle lane starts, and an active lane switches
       models. The lanes deferred copies only from ``epoch_valid``.
     - The lanes defer copies from the cycle in which the tick is accepted
       (``tick_accept``), so the model belongs to the next tick, as
       *Models* specifies.
     - Run ``ticks``, ``arm_in_stamp_flight``. Before the fix:
       ``record 10 lane 0 word 0: read 0x0081000a, model 0x0001000a``.
   * - F2
     - With both sample clocks running, ``por_n`` released 14 to 21 ns after
       an ``hclk`` edge makes the loss monitor count the cycles in which its
       synchronizer and the sample side's toggle are still starting, and a
       running clock is flagged lost.
     - After ``por_n`` the first loss needs 8 ``hclk`` cycles without a
       change. *Clock loss, restart and stop* states it.
     - Run ``registers``, ``power_on_offsets`` (34 release offsets). Before
       the fix 7 failed, for example ``IRQ_STATUS after reset at 15.25 ns:
       read 0x00000002``.
   * - F3
     - A core reset written while ``clk_core`` is stopped, with the request
       held past the time base's 16 settling cycles: the stop freezes the
       word count at its reset value, the ring start is taken from it, and
       words from before the reset pass as good.
     - The start follows the count until the count has been read from a
       filled synchronizer, one cycle after the first load. *Ring read
       window* gives the first view of ``W`` after a core reset.
     - Run ``core_reset``, ``core_reset_view_frozen``. Before the fix:
       ``lane 0 did not overrun on B words from before the core reset``.
   * - F4
     - An idle lane that becomes active at a tick which ends the other
       lanes' integration is written into that integration's record as a
       status-only record with ``SWITCH`` and without ``IDLE``, because the
       dump read its flags after it had started.
     - The dump writes ``IDLE`` for a lane that still reads as active in its
       status pass.
     - Run ``handoff``, ``late_join``. Before the fix:
       ``record 2 lane 1: idle lane with flags 0x080``.
   * - F5
     - A lane whose status-only record is taken in the cycle of a tick's
       ``epoch_valid`` goes idle and misses that tick, although it holds a
       model armed after its event.
     - A status record taken in that cycle starts the lane at the tick, as an
       idle lane would.
     - Run ``workload``, ``restart_at_waiting_tick`` in rounds after the
       catch-up (the power figure is taken before them). In round 0 lane 0's
       record is taken in the cycle of ``epoch_valid``. Rounds 2 to 23
       raise the tick 31 to 41 and 54 to 64 core cycles after the disable
       and arm stream, one cycle apart, across the cycles in which the dump
       takes the records of lanes 1 and 2. A probe saw the exact cycle in
       four of them, at two ``hclk`` phases. Before the fix:
       ``record 8 lane 0: status-only record (flags 0x100) from an active
       lane``, and the same for lane 1 in record 29 (round 7) and for lane 2
       in record 62 (round 18).

Core cycles below are counted from the release of the regional core reset
(``rst_core_*_n``). Cycle 1 ends on the first ``clk_core`` edge after the
release, and cycle ``n`` on edge ``n``. The release comes on the third
``clk_core`` edge after ``CTRL.SOFT_RESET_CORE`` clears or ``por_n`` rises,
and never while ``clk_core`` is stopped.

Windows
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Unit and signals
     - Clock
     - Length
     - Opened by
   * - W1
     - Core reset synchronizer ``u_core_reset`` and the regional stage
       ``region_ready``
     - ``clk_core``
     - 3 edges after the reset's end, and as long as ``clk_core`` is stopped
     - ``por_n``, ``SOFT_RESET_CORE``
   * - W2
     - Core-side synchronizers: in the time base ``u_words_sync_*``,
       ``u_restarts_sync_*``, ``u_gaps_sync_*``, ``u_stamp_toggle_sync``,
       in ``cor_clock_reset`` ``u_held_sync`` (reads held), in each lane
       ``u_enable_sync`` and ``u_arm_sync``, in the dump ``u_release_sync``
     - ``clk_core``
     - reset value in cycles 1 and 2
     - core reset
   * - W3
     - Time base, held and restart events masked (``synced``)
     - ``clk_core``
     - cycles 1 to 3. The end of a stop is never masked.
     - core reset
   * - W4
     - Time base, ticks ignored (``settled``)
     - ``clk_core``
     - cycles 1 to 15. A tick first sampled on edge 15 is accepted in
       cycle 16.
     - core reset
   * - W5
     - Time base, ``start_a`` and ``start_b`` follow the word counts
       (``!settled``, ``!count_read_a``, ``!count_read_b``)
     - ``clk_core``
     - cycles 1 to 15, and on until the count has been read from a filled
       synchronizer when a clock stop or a capture hold freezes it
     - core reset
   * - W6
     - Stop handshake: ``core_stop``, ``core_stop_ack``, ``core_ready`` and
       the dump's ``core_quiet``
     - ``clk_core``
     - ``core_stop`` is 0 in cycle 1. ``core_stop_ack`` is low from the
       reset's assertion until edge 3 at the earliest.
     - core reset
   * - W7
     - ``u_ready_sync`` and the slave's handshake ends (``handshake_rst_n``,
       then ``u_applied_sync``, ``u_handoff_sync``, ``u_count_sync``)
     - ``hclk``
     - from the reset's assertion until 2 ``hclk`` edges after ``core_ready``
       rises (released in cycle 4 to 7 in every run below), then 2 edges of
       fill
     - core reset
   * - W8
     - Lanes: ``DISABLED`` until ``enabled`` rises, lane clock gated off
     - ``clk_core``
     - cycles 1 to 3, ``IDLE`` from cycle 4
     - core reset
   * - W9
     - Dump: lane status registered once, ``SETTLE`` at each opening
     - ``clk_core``
     - 1 cycle
     - core reset
   * - W10
     - ``u_hclk_reset``, AHB slave register file
     - ``hclk``
     - 2 edges after ``por_n`` rises
     - ``por_n``
   * - W11
     - Loss monitors: ``u_alive_sync`` and ``quiet_count``
     - ``hclk``
     - ``alive_sync`` reads 0 on the first 2 edges after W10. The quiet
       count starts 4 below its usual start, so the first loss needs 8
       edges without a change
     - ``por_n``
   * - W12
     - ``u_keep_reset``: word, restart and gap counts, alive toggle,
       ``u_marker_sync``
     - ``clk_smp_a``, ``clk_smp_b``
     - 2 edges. The alive toggle first flips on edge 3.
     - ``por_n``
   * - W13
     - ``u_capture_reset`` and the capture unit's first cycles
     - ``clk_smp_a``, ``clk_smp_b``
     - 2 edges after ``capture_hold`` falls. The pins are first sampled on
       edge 1, the restart is counted on edge 2, its Gray copy changes on
       edge 3 and the first word is written on edge 4 at the earliest.
     - ``SOFT_RESET_A``, ``_B``, clock loss, ``por_n``
   * - W14
     - Stop freeze (``stop_freeze``) and each lane's ``stop_seen``
     - ``clk_core``
     - from ``core_stop`` until 3 cycles after the stop's end.
       ``stop_seen`` and the copy deferral last until the clock event one
       cycle after the end.
     - a clock stop
   * - W15
     - Stamp flight (``stamping``, ``tick_hold``)
     - ``clk_core``
     - from an accepted tick until ``epoch_valid``, at most 16 cycles
     - each accepted tick

W14 and W15 do not follow a reset. They are listed because the copy deferral
of W14 is the mechanism of row D7, and W15 holds fault F1.

Events in the windows
~~~~~~~~~~~~~~~~~~~~~

Sections in the fourth column are those of *Traunsee-COR interface*. The
cycles quoted with a bench case come from the twelve bench runs with a cycle
monitor bound into the top level in a scratch build (not kept), which changed
no result. Rows marked "scratch probe" rest on a scratch bench that drove the
block directly and is not kept either.

.. list-table::
   :header-rows: 1
   :widths: 5 17 26 22 30

   * - Window
     - Event
     - What the RTL does
     - What the ports show by the spec
     - Cover
   * - W1
     - ``core_stop_req`` falls while the core is held (clock running, or
       before the 4th ``clk_core`` edge after it runs again)
     - ``core_stop`` is in reset and first samples the request on edge 1, so
       no stop is seen and no clock event is made.
     - *Resets*: the lanes are cleared, so no lane can end with ``STOP``.
       ``core_stop_ack`` is low.
     - Bench case: the new sweep step of the core_reset run. Its falls on the
       1st to 3rd falling edge after the clock runs come before the release
       (scratch probe stop_reset, no ``stop_fall``).
   * - W1
     - ``SOFT_RESET_CORE`` written while ``clk_core`` is stopped, with the
       request and acknowledge high
     - ``core_stop_ack`` falls at once, with the request still high and the
       clock stopped. It rises again on edge 3 if the request is still high.
     - *Clock loss, restart and stop*: a core reset clears the
       acknowledge, and a request still high is acknowledged again within
       16 cycles of the clock running.
     - Bench case: run core_reset, step "Core reset while clk_core is
       stopped". The scratch monitor showed the fall at the reset and the
       rise on edge 3. The bench does not check the acknowledge there.
   * - W1
     - Tick while the core is held
     - Lost, since ``epoch_pin`` is in reset.
     - *Epoch ticks and the time base*: ignored.
     - Bench case: run resets, step "Random inputs while por_n is low"
       (``core_epoch`` random for 30 core cycles, then a reference tick that
       sets ``BASE``).
   * - W1
     - Capture hold start or restart (``SOFT_RESET_A``, ``_B`` or a loss)
       while the core is held
     - The time base reads the final state after the release. A held capture
       and a changed restart count arrive in cycles 1 to 3 and are masked
       (W3).
     - *Resets*: ``CLOCK`` on active lanes, and a second event at the end.
       No lane is active and no model is pending after a core reset.
     - Bench case: run resets, step "All soft resets together" (both holds
       start while the core is held).
   * - W1, W7
     - ``ARM``, model or ``RELEASE`` write before ``CORE_READY`` reads 1
     - ERROR, register unchanged.
     - *The AHB slave at a reset*: ERROR until ``CORE_READY`` reads 1.
     - Bench case: run core_reset, steps "RELEASE during a core reset",
       "model write during a core reset" and "ARM in the first cycle after the
       core reset". Run resets, step "Core reset alone" (ARM during the
       reset), and its power-on resets with an ``ARM`` on the first and third
       edge after ``por_n`` rises.
   * - W2
     - Fill of the restart, word and gap counts and of the held flag
     - The restart counts change in cycle 3 and are masked. The word and gap
       counts jump in cycles 3 and 4 while no lane runs. Held reads 1 in
       cycles 1 and 2, and its rise in cycle 1 is masked.
     - No effect.
     - Bench case: every core reset of runs core_reset and resets. The
       monitor shows the restart change in cycle 3 with the event masked
       (settle count 13).
   * - W2
     - Gap count change
     - ``gap_current`` is set only while a lane runs and is cleared when it
       becomes active, so the jump sets no ``GAP``.
     - *Dump records*: ``GAP`` concerns an integration.
     - Worked reason: no lane can run before the first accepted tick
       (cycle 16).
   * - W2, W8
     - ``LANE_ENABLE`` held at 1 across the reset
     - ``enabled`` reads 0 in cycles 1 and 2, the lane is ``DISABLED`` until
       cycle 3 and ``IDLE`` from cycle 4. ``lanes_running`` clears
       ``ref_valid``, which is 0 already.
     - *Lane operation*: an enabled lane is idle.
     - Worked reason: no integration can open before cycle 16, so no record
       shows the ``DISABLED`` state.
   * - W2, W7
     - Arm toggles at the release
     - Both ends are reset, and the ``hclk`` end is held until W7 ends, so no
       copy is made without an ``ARM``.
     - *Resets*: ``ARMED`` clears.
     - Bench case: run core_reset, every step. ``STATUS`` after the reset
       reads ``ARMED`` 0, and the later arms clear.
   * - W3
     - End of a stop in cycle 3, the earliest it can come
     - Reported as a clock event. The lanes clear ``stop_seen`` and copy the
       next model.
     - *Models*: a model armed during a stop is copied once the stop has
       ended.
     - Bench case: the new sweep step of the core_reset run. A fall on the 4th
       falling edge after the clock runs gives ``stop_fall`` in cycle 3
       (scratch probe stop_reset).
   * - W3
     - Capture hold reaching the core in cycles 1 to 3 (a ``CTRL`` write that
       clears ``SOFT_RESET_CORE`` and sets ``SOFT_RESET_A``)
     - Masked. No clock event.
     - *Resets*: ``CLOCK`` on every active lane, pending models discarded.
     - Worked reason: no lane is active, ``ref_valid`` is 0 and no model can
       be pending before cycle 12. The restart at the end of the hold is
       reported and discards what is pending then, as the spec asks for an
       event after the arm. Not simulated.
   * - W3
     - Capture restart reaching the core in cycles 1 to 3
     - Masked.
     - *Integrations*: the restart is a second event.
     - Worked reason: to arrive by cycle 3 the restart must have happened
       while the core was held, when nothing was active or pending. The start
       follows the count until cycle 15 in any case (W5).
   * - W3, W4
     - New ``core_stop_req`` raised in the window
     - ``core_stop`` follows one edge later, the lanes set ``stop_seen``,
       ticks are ignored, copies wait, and ``core_stop_ack`` rises on edge 3
       at the earliest.
     - *Clock loss, restart and stop*: acknowledge within 16 cycles.
     - Bench case: the new stop-in-window step.
   * - W3
     - ``ARM`` or tick
     - Cannot arrive: the earliest copy comes in cycle 12, the earliest
       acceptance in cycle 16.
     - 
     - Worked reason: see the ``ARM`` row of W4.
   * - W4
     - Tick in cycles 1 to 15
     - Ignored, and the spacing count does not start.
     - *Epoch ticks and the time base*: ignored within 16 cycles of a core
       reset.
     - Bench case: run core_reset, step "A tick inside the reset's hold-off".
       The monitor shows the tick in cycle 12 with settle count 4, not
       accepted, and the next tick is accepted within 8,000 cycles of it.
   * - W4
     - ``core_epoch`` already high at the release
     - ``epoch_pin`` starts from 0, so the level looks like a rising edge in
       cycle 2, which is ignored.
     - No tick.
     - Worked reason: the false edge always falls inside W4.
   * - W4
     - Tick first sampled on edge 15
     - Accepted in cycle 16, the 19th ``clk_core`` edge after the bit clears.
     - *Epoch ticks and the time base*: the 16 cycles count from the end of
       the reset, so the tick is at the boundary.
     - Worked reason: from ``settle_count``. No bench case at the boundary.
   * - W4
     - Tick fewer than 8,192 cycles after the last tick accepted before the
       reset
     - Accepted from cycle 16, since the reset clears ``spacing_count``.
     - *Epoch ticks and the time base*: a core reset clears the spacing.
     - Worked reason: read from the RTL. In run core_reset the ticks around
       each reset are more than 8,192 cycles apart, so no bench case.
   * - W4
     - ``ARM`` copy, at the earliest after ``CORE_READY``
     - Copied in cycle 13 or 14 (analysis, cycle 12 to 14), pending, taken
       by the first accepted tick.
     - *Models*: belongs to the first accepted tick after its cycle.
     - Worked reason: ``core_ready`` rises on edge 1, crosses in 2 ``hclk``
       edges, the ``ARM`` takes an address and a data phase at 50 MHz and the
       toggle 2 core edges. Scratch probe reset_arm, nine core phases. No
       bench case, because the bench polls ``CORE_READY`` first (earliest
       bench copy in cycle 72).
   * - W4
     - Capture restart in cycles 4 to 15
     - Reported as a clock event. Pending models are discarded and the
       reference cleared.
     - *Integrations*: the restart is a second event.
     - Bench case: run resets, step "All soft resets together". The monitor
       shows the restarts of A and B in cycle 12, settle count 4, reported.
   * - W4
     - The capture's first start after ``por_n`` (restart count 0 to 1)
     - Reported in cycles 8 to 10. The old 15-cycle mask hid it.
     - *Resets*: ``por_n`` clears everything, no lane to end.
     - Bench case: the power-on of every run (monitor, cycles 8, 9 and 10).
       Worked reason: the lanes are disabled, and the earliest copy after
       ``por_n`` came at least 4 cycles after the last of these events at all
       277 phase points of scratch probe por_arm without a loss.
   * - W4
     - End of a stop in cycles 4 to 15
     - Reported. Every lane then takes its next model.
     - *Clock loss, restart and stop*.
     - Bench case: run core_reset, step "Core reset while clk_core is
       stopped". The monitor shows ``stop_fall`` in cycle 5, settle count 11.
       This step failed before the fix (row D7).
   * - W4
     - Loss start in cycles 4 to 15
     - Reported like any held event.
     - *Clock loss, restart and stop*.
     - Worked reason: no model is pending before cycle 12, and a model copied
       before the loss is discarded as the spec asks. A false loss of this
       kind is fault F2.
   * - W5
     - A lane's first B word is one written in the first 15 cycles after the
       release
     - The start is taken from the count seen in cycle 15, so those words
       count as from before the reset and the lane ends with ``OVERRUN``.
     - *Ring read window*, revised: words written before the core's first
       view of ``W``, 16 cycles after the reset, count as overwritten.
     - Worked reason: the revised specification allows it (F3). Scratch
       probe start_band: ``DATA`` from the first word after the view on.
   * - W5, W14
     - The request is still high at the end of the reset and falls after
       cycle 15 (a core reset written while ``clk_core`` is stopped)
     - Before release 2.1 the stop froze the count at its reset value, the
       start was taken from it, and once a ring old it followed the count
       1,024 words behind, so words from before the reset passed as good.
       The start now follows the count until it has been read.
     - *Ring read window*, revised: the first view comes when the freeze
       ends, and earlier words count as overwritten.
     - Bench case: run ``core_reset``, step ``core_reset_view_frozen``.
   * - W6
     - Request high at the release
     - ``core_stop`` rises on edge 1 and ``core_stop_ack`` on edge 3.
     - Acknowledge within 16 cycles.
     - Bench case: run core_reset, step "Core reset while clk_core is
       stopped" (monitor, acknowledge on edge 3).
   * - W7
     - Hand-off, drop or short toggle from the core while the ``hclk`` ends
       are held
     - Cannot happen.
     - *Dump hand-off*.
     - Worked reason: no integration can end before cycle 16 plus 4,096
       steps, and W7 ends by cycle 7.
   * - W7
     - ``por_n`` or another ``SOFT_RESET_CORE`` inside a window
     - Every window starts again.
     - *Resets*.
     - Worked reason: each reset asserts asynchronously on both sides.
   * - W9
     - ``RELEASE`` reaching the core
     - ``release_sync`` has filled by cycle 2, and a ``RELEASE`` takes the
       same path as an ``ARM``, so it arrives in cycle 12 at the earliest.
     - *Dump hand-off*.
     - Bench case: run resets, step "All soft resets together" (``RELEASE``
       in the first cycle after all resets gets ERROR). Worked reason for the
       core side.
   * - W9
     - Stop request in cycles 1 and 2
     - ``core_quiet`` rises on edge 2 at the earliest, so the acknowledge
       rises on edge 3 at the earliest.
     - Acknowledge within 16 cycles.
     - Bench case: the new stop-in-window step.
   * - W10
     - Transfer on the first or second ``hclk`` edge after ``por_n`` rises
     - ERROR with no effect.
     - *The AHB slave at a reset*: ERROR.
     - Bench case: run resets, steps "Power-on reset at its minimum length in
       mid-traffic" and the power-on resets that fall in the address phase
       and in each cycle of an ERROR. Every run's power-on.
   * - W11
     - Both sample clocks running through ``por_n``
     - ``quiet_count`` counts the 2 fill edges and the edges before the alive
       toggle starts. A clock can then be declared lost, with ``LOST`` and
       ``LOSS`` set, its capture held and restarted.
     - *Clock loss, restart and stop*, revised: after ``por_n`` the first
       loss takes 8 cycles without a change. Before release 2.1 it took 4,
       and a running clock was declared lost when ``por_n`` rose 14 to 21 ns
       after an ``hclk`` edge (F2).
     - Bench case: run ``registers``, power-on resets released at 34
       offsets after an ``hclk`` edge (``power_on_offsets``).
   * - W11
     - Sample clock not running at ``por_n``
     - Declared lost on the 8th edge, capture held until the clock runs.
     - A clock loss.
     - Worked reason: the toggle does not change, so the rule applies as
       written.
   * - W12
     - Epoch marker change in the first edges
     - The marker synchronizer starts from 0, as do the core's markers.
     - No tick can be accepted before cycle 16.
     - Worked reason: the keep reset releases within 31 ns, before cycle 16.
   * - W13
     - Tick crossing while the capture waits for its first ``valid``
     - The stamp logic runs on the keep reset, and the stamp is the next
       stored index.
     - *Epoch ticks and the time base*: the first sample stored after the
       tick has crossed.
     - Bench case: run limits, step "Take the reference while A waits for its
       first valid cycle after a restart".
   * - W13
     - ``valid`` high on the release edge itself
     - Not sampled on that edge. The first pair stored is the one sampled on
       edge 1.
     - *Samples*: the unit starts at the first cycle with ``valid`` high after
       its reset ends.
     - Worked reason: no port shows the release edge, and every index comes
       from ``W``. Not simulated, since the bench holds ``valid`` low for 20
       or 64 cycles.
   * - W13
     - A second hold before ``capture_running`` rises (a ``CTRL`` write that
       sets the bit again one ``hclk`` cycle after clearing it)
     - No restart is counted. The second hold reaches the core as a held
       event.
     - A second event at each end.
     - Worked reason: no word is stored between the holds, and the held event
       discards and ends as the missing restart would have.
   * - W13, W1
     - Sample clock lost across a core reset
     - The marker reset is seen when the clock returns, and its stamp toggle
       reaches the time base about 60 ns later, before the restart event
       (about 150 ns).
     - A tick during the hold starts no lane that survives the restart.
     - Worked reason: the toggle is absorbed unless a tick is in flight. A
       lane started by such a tick cannot step before the restart, which ends
       it with a status-only ``CLOCK`` record. Not simulated.
   * - W14
     - ``ARM`` during a stop
     - The copy waits until the clock event after the stop's end.
     - *Integrations*: copied only once the stop has ended.
     - Bench case: run model_writes, the arm with ``clk_core`` stopped. Run
       stops, step "Stop in the middle of a dump, and arm lane 2 while
       clk_core is stopped".
   * - W14
     - Word count moving across the ring during a long stop
     - Frozen until 3 cycles after the end, so the lanes take ``STOP`` first.
     - *Ring read window*.
     - Bench case: run stops, step "Long stop: 4.3 ms of sample time".
   * - W14
     - Tick in the 3 cycles after a stop's end
     - Accepted. The stamps return at least 5 cycles later, from the capture
       domains.
     - The first accepted tick after a stop sets the reference.
     - Worked reason: the freeze holds only the word counts, and idle lanes
       start at ``epoch_valid``.
   * - W14
     - New stop inside the freeze
     - The freeze runs on. ``stop_seen`` is cleared by the first clock event
       and set again.
     - Each stop ends with its own ``STOP``.
     - Worked reason: ``stop_fall`` follows every high period of
       ``core_stop``.
   * - W15
     - ``ARM`` copy in the cycle of acceptance or before ``epoch_valid``
     - Before release 2.1 the copy was not deferred: an idle lane started at
       this tick, and an active lane switched at its index (F1). The lanes
       now defer copies from the cycle of acceptance (``tick_accept``).
     - *Models*: the model belongs to the next tick.
     - Bench case: run ``ticks``, step ``arm_in_stamp_flight`` on active
       lanes 0 and 1 and on idle lane 0.

Spare cells (release 3.1)
-------------------------

The spare plan (the plan, section *Spare cells*) was read by a reviewer
without part in it, who had only the requirements and that section, and who
worked fixes, domains, ties, trees, hold, scan and the plan's arithmetic
through it. The reviewer recomputed the counts, the flop pairs, the area
share, the power margin and the one-stage reach, and found them as stated.
The rows below are the faults shown. The layout was not changed for them,
because any change of the placement gave a different clock tree (row P1),
so the fixes are to the plan's promises and to the check that holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The 200 um reach holds for one inserted gate. Gating an enable with a
       NAND2 and an inverter takes two stages, 0.45 ns plus 3.5 ps per um,
       so a cell 170 um from its only cluster costs 1.04 ns on a path of
       1.0 ns slack. A reset-value change in a held register's loop puts two
       inverters and four wires in the loop and reaches 80 um.
     - The plan gives each fix its stages and reach: 200 um for one stage,
       157 um for two and 80 um for a reset value in a loop. AND2 and OR2
       in every cluster were tried and not kept, because that layout's
       tree came out 0.45 ns later with +0.06 ns of setup.
     - Spare check: share of logic cells within 157 um and of registers
       within 80 um; record *Release 3.1*, the mix trial.
   * - P2
     - serious
     - 21% of the arbiter and crossbar endpoints and 11% of the lane
       endpoints keep less than 1.0 ns. A one-stage fix 170 um away needs
       0.89 ns, and moving the cut does not help on the critical path
       itself.
     - The plan states the floor: no metal-only fix is promised on a path
       under 0.37 ns, the cost of one stage at 15 um, which takes in the
       bank grant, the SRAM read and the crossbar's word gate.
     - Sign-off slack of release 3.1 by endpoint (record *Release 3.1*).
   * - P3
     - minor
     - The budget leaves out sign-off's 5% derate, which cuts the one-stage
       reach to about 186 um, and the flops' sites are only 15 um inside the
       reach.
     - The budget is given both ways: 1.0 ns before the derate and
       1.05 ns after, with the share of release 3.0's endpoints that keep
       1.05 ns. The flops' margin stays at 15 um, because registers move
       little after global placement.
     - Spare check: farthest register 191.0 um from a spare flop of its
       domain, farthest logic cell 186.4 um from a complete cluster.
   * - P4
     - minor
     - One cluster holds one mux, one XOR, one AND-OR-invert and one
       OR-AND-invert, and the cover stops at one cluster in reach, so a
       4-bit hold fix next to a lone cluster finds one mux.
     - The plan states the fewest and the mean number of clusters in reach
       and that a field next to a lone cluster takes one mux and one XOR
       there.
     - Spare check: 1 to 2.3 complete clusters within 200 um of a logic
       cell.
   * - P5
     - minor
     - A register added behind a lane or bank gate has no gated spare flop.
     - The plan's fix table gives the fix: an ungated spare flop with the
       cluster's mux on its feedback, selected by the gate's enable.
     - Plan, section *Spare cells*, table of fixes.
   * - P6
     - minor
     - Straight distance counts a site across an SRAM as near, while a wire
       must go round the macro's end, up to 700 um more.
     - The spare check measures wire distance round the SRAMs, north to
       south, with the same rule as ``flow/spare_distance.tcl``.
     - Spare check on the final layout.
   * - P7
     - minor
     - Joining a spare flop to a chain takes four edits, not one, and the
       new link's shift hold at the fast corner is not budgeted.
     - The plan lists the four edits and puts the join's shift hold into
       the fix's own sign-off.
     - Sign-off of any later fix, shift mode at the fast corner.
   * - P8
     - minor
     - A used spare flop needs its reset wired, up to about 0.3 ns of wire on
       a reset leaf.
     - The fix ties the reset to the reset net of the nearest register of
       the flop's domain. Recovery keeps more than 1.0 ns at the slow
       corner.
     - Sign-off recovery slack of release 3.1.
   * - P9
     - minor
     - A cut of one pin of a tie-off net can leave the pins beyond it open,
       if the route passes through that pin to the next.
     - A fix routes every net that it touches again, the tie-off net
       included (integration notes, section *Spare cells*).
     - DRC and LVS of the fix's own sign-off.

The SHORT interrupt by metal change (release 3.2)
-------------------------------------------------

The plan of release 3.2 (the plan, section *Release 3.2: the SHORT
interrupt*) was read by a reviewer without part in it, who had the
requirements, the change and that plan, and who worked the next-state
functions, the polarity of every joined net, each reset, scan in both modes,
the budgets and the spare choice through it against the first layout that
the script built. The logic was found correct: the event wins over a clear
in the same cycle, a read on the edge of an event returns the bit set, and
no reset raises ``SHORT``, because the core reset holds both ends of the
event's crossing in reset until the core is ready. The rows below are the
faults shown, and the plan and the script were fixed for each before the
layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Both new flops took the reset net of ``irq_status[4]``, which
       already had 8 loads, so its buffer drove 10 against the fanout limit
       of 8 at every corner.
     - The script takes the leaf of that reset tree with 6 loads or fewer
       nearest both flops, and stops on any join that takes a net over 8.
     - Sign-off ``electrical`` of release 3.2 at every corner (run record
       *Release 3.2*, first trial failed, second passed).
   * - S2
     - minor
     - The timing section left out the existing read paths into
       ``read_data[5]``, which gain the A21OI and a NAND2 behind
       ``read_old``, and gave the new wires as about 400 um where one read
       term ran 840 um.
     - The plan gives measured setup and hold of every group, 3.1 beside
       3.2, from ``make eco-paths``, and the routed lengths.
     - ``make eco-paths`` at both corners, in ``make signoff``.
   * - S3
     - minor
     - Ranking whole clusters from one centre took the read-merge NAND2
       from a cluster 212 um away, beyond the one-stage reach of 200 um,
       and the ``irq`` inverter from the far cluster of its A21OI.
     - Each cell is taken where its wire to the points that it joins is
       shortest, and an O21AI with ``A2`` tied low serves as a NAND2
       where a cluster has none left. Two clusters then serve all eleven
       cells.
     - ECO log (``spares:`` lines); spare check of release 3.2, which
       names the used spares.
   * - S4
     - minor
     - The plan said that each tie cell keeps the pins that remain, while
       the tie-high cell of ``c021`` tied only the two flops' resets and is
       left open.
     - The plan names that tie cell as open. An open tie output is allowed
       for spares.
     - Spare check of release 3.2.
