Traunsee-COR design plan
========================

Traunsee-COR is the delta-DOR correlator of the ground-station ranging chip.
It stores the sample streams of two co-located antennas in on-chip ring
buffers and correlates them in ``NUM_LANES`` target lanes, each with its own
delay and fringe model, so that the chip can track a lunar relay orbiter, its
landers and calibrator quasars in one beam. The block is one flat level,
``traunsee_cor``, in IHP SG13G2 with ten of the kit's two-port 256 x 32 SRAMs.
Release 3.0 runs at 160 MHz (6.25 ns) on ``clk_core``. Releases up to 2.1
ran at 133 MHz (7.5 ns), at which the sections below derive the block, and
section *160 MHz grade* gives what changes at the faster clock. Release 3.1 is
the 160 MHz grade with spare cells, so that a later fix can be made in the
metal layers alone (section *Spare cells*).

``interface.rst`` gives the ports, registers, formats and rules that you need
to drive or verify the block. This page explains how it is built and derives
its main sizes and margins.

Units and data flow
-------------------

Samples enter at the notch, are packed into 32-bit words and written into four
interleaved banks per antenna. Each lane reads both antennas' words through a
bank arbiter and read crossbar, aligns antenna B to the integer sample delay,
rotates and requantizes it, and accumulates eight complex lags. At the end of
each integration the lanes' sums go into a dump buffer that the host reads
over AHB.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Contents
   * - ``cor_capture``
     - 2
     - ``clk_smp_a``, ``clk_smp_b``
     - Sample registers at the pins, packer, bank write ports, word count
       with a registered Gray copy, restart and gap counts, alive toggle,
       epoch stamp
   * - ``cor_timebase``
     - 1
     - ``clk_core``
     - Synchronized word counts, epoch tick filter, stamp handshake, A-B
       reference, clock events
   * - ``cor_bank_arbiter``
     - 2
     - ``clk_core``
     - Request registers beside the banks, round-robin grant per bank,
       address to the read port, read-data register at the macro
   * - ``cor_read_xbar``
     - 2
     - ``clk_core``
     - One register per lane toward the lanes
   * - ``cor_lane``
     - ``NUM_LANES``
     - ``clk_core`` (gated)
     - Model, fetch, integer-sample align, rotator, requantizer, lag
       correlator with 16 accumulators of 24 bits
   * - ``cor_dump``
     - 1
     - ``clk_core``
     - Dump sequencer, ping-pong select, hand-off and release handshake
   * - ``cor_ahb_slave``
     - 1
     - ``hclk``
     - AHB-Lite protocol, register file, dump window, interrupt
   * - ``cor_clock_reset``
     - 1
     - all
     - Reset synchronizers and regional stages, loss monitors, clock-stop
       handshake
   * - Wrappers
     - 
     - 
     - ``cor_sram_2p``, ``cor_sync``, ``cor_reset_sync``, ``cor_clock_gate``

``cor_timebase`` gathers the core side of the capture crossings, which the
architecture leaves with the lanes and the arbiters, so that the lanes see one
registered copy of each count.

Rates
-----

Each antenna delivers two complex 4-bit samples per ``clk_smp`` cycle
(64 MHz), which is 128 Msample/s, so it writes one 32-bit word every
31.25 ns and each bank one every 125 ns. A lane consumes one sample of each
antenna per core cycle, which is 133.3 Msample/s of capacity against 128 of
input. The margin lets a lane catch up after a dump or a tick while the other
lanes are behind too. A lane behind its writers is granted after the lanes
that wait at a writer, so it steps at little more than the input rate: at
6.25 ns a lane left 1,793 samples behind while two lanes waited at their
writer stepped at 130.0 Msample/s and took 0.86 ms to catch up, and with
every lane behind the workload's lanes step at 140.8 Msample/s (record
*Interface corrections*). With four
lanes the banks of one antenna see one read per core cycle in total, against
four read ports.

A lane keeps at most one request per antenna waiting for a grant, so it is
granted at most once per cycle and antenna, and its words return in order at
a fixed latency. Without contention the word reaches the lane's buffer five
cycles after the lane registers its request:

#. the lane registers the request;
#. the arbiter registers it beside the bank, grants it and drives the address;
#. the macro reads and the data is registered at its pins;
#. the crossbar registers it toward the lane;
#. the lane registers it in its word buffer.

The next request on that antenna can leave once the grant has returned, so a
lane can fetch one word every three cycles per antenna, against the one every
four cycles that it needs.

The delay rate bounds the B stream. While ``K`` is not clipped, a step takes
``1 + r`` B samples, with ``r = DELAY_RATE / 2^32`` below 0.5 in size. The A
and B lags of a lane (samples behind their writers) differ by ``K``, so a lane
whose B stream waits at its writer keeps A at most 1,960 samples behind and
stays inside the ring at every rate. A lane behind on B is limited by its
grants, not by the fetch (one word every three cycles, 213 Msample/s at
6.25 ns). At 6.25 ns a word is written every five core cycles, and the lanes
that wait at a writer request the bank of each new word in the cycle its count
arrives. A lane behind was granted last at that bank, so it is granted after
them, and its next request, three cycles later, meets them again at the next
bank. With two or more lanes at the B writer it is held to one B word for each
word written, and it gains only by the grants left free while the other lanes
wait for the dump, at a rate ``e`` of 2.2 Msample/s with three lanes at
``INTEG_LEN`` 4,096 and 1.0 Msample/s with five lanes or at 16,384. While
``K`` rises, the held lane steps at about (128 + e) / (1 + r) Msample/s (85 at
r = 0.5), and A falls one sample further behind for each sample that ``K``
rises. The lane ends with ``OVERRUN`` when A is 4,064 samples (1,016 words)
behind, or at a wrap of the delay while B is more than 56 words behind,
because ``K`` then jumps from +1,920 to -1,920 and B moves back by 3,840
samples. A start with ``K < 0``, a switch that lowers ``K`` and every such
wrap leave B behind. After a wrap B is 3,880 samples behind, and a held lane
ends once ``K`` has risen again to about +220 to +480. A held lane with a
positive rate therefore loses no ground only below ``e / (128 - e)``, about
0.017 with three lanes at 4,096 and 0.008 with five lanes or at 16,384, and
less with longer integrations. A falling ``K`` leaves B behind instead of A,
by at most 3,880 samples (970 words) unless a held rise came first, so every
negative rate keeps the lane inside the ring. The runs of record *Delay rate*
show each of these at 6.25 ns, with a delay wrap and ``K`` rising from the
clip. The sweep of record *Interface corrections* saw no ``OVERRUN`` at
6.25 ns because only one other lane waited at the B writer there, which does
not hold a lane.

Ring buffer and read window
---------------------------

Four banks of 256 words hold 4,096 samples (32 us) per antenna. Port A of
each macro is written on the sample clock and port B is read on ``clk_core``.
The macro has no conflict handling, so a lane reads only inside the window
that ``interface.rst`` gives, with a guard of 8 words at both ends. The guard
covers the Gray-count synchronizer (up to 3 core cycles, under one word), the
reads in flight (5 cycles, 1.2 words) and the stamp latency at a tick (about
11 samples), with margin.

The usable delay follows from the ring. A lane's position is set by the newer
of its two streams, which waits for its writer, so the older stream runs
``|K|`` samples behind its own writer. A model switch from ``+K`` to ``-K``
puts the older stream ``2K`` behind. The largest backlog after a dump is
``NUM_LANES * 22`` core cycles, 110 samples at five lanes. With
``2K + 110 + 2 * 32 < 4096`` the bound is ``|K| <= 1920`` samples, so any legal
step between two models stays inside the ring. A model beyond the bound is
clipped and flagged.

Word counts cross to ``clk_core`` as registered Gray codes through
``cor_sync``. The count, its Gray copy, the restart and gap counts and the
alive toggle are reset only by ``por_n``, through a second reset synchronizer
in each sample domain, so a loss or soft reset of the capture logic never
makes a Gray code jump. The core freezes its view of a count while that
capture logic is in reset.

Lanes
-----

The delay is signed Q13.19 samples and its rate has a step of 2^-32 samples
per sample, so the delay is accumulated in 45 bits (13 integer, 32 fraction).
The phase is in turns with a rate step of 2^-32 turns per sample. The top five
phase bits select a 4-bit sine and cosine. Rotated B and raw A are requantized
to two bits (levels of 1 and 3), so one complex product is at most 18 in
magnitude, and 24-bit accumulators hold 2^18 samples (2.05 ms) without
overflow. This bounds ``INTEG_LEN``.

The lower bound of ``INTEG_LEN``, 4,096 samples, exceeds the largest spread
between lanes (3,840 samples plus the backlog), so a lane can never finish an
integration before every other active lane has finished the one before. The
dump therefore writes one buffer at a time. Ticks closer than 8,192 core
cycles are ignored for the same reason: every lane passes a tick's index before
the next tick.

Each tick is stamped in samples by both capture domains through a marker
toggle synchronized into each. The first tick after ``LANE_ENABLE`` leaves 0
sets the A-B offset for the pass at a resolution of one sample clock cycle per
antenna. Later ticks only place the model switch in antenna A's time, so the
A-B alignment never moves between epochs. The reference is set again after a
capture restart or a clock stop. The time base learns whether any lane is
enabled from one register bit of its own (``lanes_on_q``), written with
``LANE_ENABLE`` and synchronized to ``clk_core``. Each lane's enable bit
crosses in its own synchronizer, so a write that swaps the enabled lanes could
otherwise show the time base a core cycle without any lane, and the outcome
would depend on the phase of ``hclk``.

A tick inside the first 1,024 steps of an integration discards it. The lanes
of that integration move their record start to the tick's index in the cycle
the tick is accepted: a running lane by its own step count, a lane whose
status-only record waits by comparing its start with the running lanes', and a
lane that ended the previous integration by length when it starts the next.
The dump moves a record set that it has opened in the same cycle. A lane that
is still in the previous integration at the tick, or waits with its record of
it, may be the only lane left to take the discarded steps. It moves its next
start when it starts the next integration, and the status-only records that
wait at its position move with it one cycle later. The dump has no set open
for them then, because it keeps the previous integration's set open until that
lane's record is written. A status record of the discarded steps therefore
lands in the next integration's set, whenever the event came. Each lane
reports the discard once it reaches the index, or when an event ends it first,
and the dump counts one discard for each tick index.

Dump buffers and hand-off
-------------------------

The dump buffers follow the double-buffered hand-off of "An FPGA-DSP Digital
Tomograph with USB Connectivity", section 4.2.2, where one buffer fills while
the other is read. Two changes are made. The buffers are written on
``clk_core`` and read on ``hclk``, so ownership passes by toggles that cross
in both directions. The core checks the release of the next buffer only when
the first record of the next integration is about to be written, so a host
has a whole integration to return a buffer.

A core reset resets the ``hclk`` ends of every handshake with the core, and
holds them until the core has confirmed that it left reset. Otherwise a toggle
reset on one side only would make the other side see a phantom hand-off.

Synchronizers
-------------

The synchronizer follows "An FPGA-DSP Digital Tomograph with USB
Connectivity", section 5.2, in that every signal from another clock passes
through flops of the receiving clock before any logic reads it. It departs in
two ways. Both stages run on the rising edge, because the falling-edge stage of
that design halves the settling time at 133 MHz. Events cross as toggles and
are detected by comparing the synchronized toggle with its last value, which
gives the single-cycle pulse without the asynchronous flag process, and
multi-bit values either cross in Gray code or are held stable behind such a
toggle.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - func
     - shift
     - Insertion, skew
     - Domain holds
   * - ``clk_core``
     - west
     - 7.5 ns
     - 40 ns
     - 3.5, 0.6 ns
     - Lanes, arbiters, crossbars, time base, dump write
   * - ``hclk``
     - south
     - 20 ns
     - 40 ns
     - 2.7, 0.6 ns
     - AHB slave, registers, dump read, loss monitors
   * - ``clk_smp_a``
     - notch floor
     - 15.625 ns
     - 40 ns
     - 3.5, 0.5 ns
     - Capture A, bank A write ports
   * - ``clk_smp_b``
     - notch west wall
     - 15.625 ns
     - 40 ns
     - 3.5, 0.5 ns
     - Capture B, bank B write ports

All four clocks are unrelated. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of at most 7.5 ns with
``set_false_path -hold``, and no clock groups are used.

Resets
------

``por_n`` is the only reset pin. It feeds a ``cor_reset_sync`` in each domain
(asynchronous assertion, two-flop release). In ``clk_core`` the synchronizer
feeds one registered stage per region (elbow, east arm, north arm), so that
every lane accumulator leaves reset on the same edge with short local paths
for recovery and removal. No reset arc is disabled.

The capture logic of an antenna is also held in reset while its clock is lost
or its soft-reset bit is set, and the core while its soft-reset bit is set.
``interface.rst`` gives each reset's minimum length and what the other domains
see. Every reset asserts asynchronously, so the minimum only has to cover the
release path and the handshakes it clears: 100 ns for ``por_n`` and four
``hclk`` cycles for a soft-reset bit, which is longer than two cycles of every
clock that runs.

Clock loss, clock stop and the host
-----------------------------------

The loss monitors run on ``hclk``, which never stops, so they work while
``clk_core`` is stopped. Each samples its capture unit's alive toggle, which
flips every sample clock cycle, through ``cor_sync``. A 32 MHz square wave
sampled at 50 MHz never shows more than two equal samples in a row, three with
one metastable sample, so four cycles without a change mean a lost clock. The
flag chain from the last sample clock edge is:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - Toggle flop after the last edge
     - 0.5 ns
   * - First synchronizer stage samples it
     - 20 ns
   * - Second stage
     - 20 ns
   * - Change detected against ``alive_last``
     - 20 ns
   * - Four ``hclk`` cycles without a change, into the status register
     - 80 ns
   * - Status register and ``irq`` output
     - 1.5 ns
   * - Total
     - 142 ns, 18.9 core cycles

A metastable first sample that settles to the old value stands for a sample
just missed, so it costs no cycle beyond the first stage's.

This is within the 24 core cycles (180 ns) that the specification allows.

The clock-stop handshake takes one cycle to register ``core_stop_req``, one
to stop the lanes' requests, five for reads in flight to land, one for the
dump writer to finish its word and two to gather and register the quiet state
into ``core_stop_ack``: 10 cycles against the 16 allowed.

Every register lives on ``hclk``, and commands that need the core (arm,
release, soft reset) are recorded on ``hclk`` and cross when the core runs. No
access waits for ``clk_core``, so every access completes in one cycle, or two
with ERROR, whether the core runs or not.

Scan
----

Scan shift runs every clock pin at 25 MHz. In ``func``, ``scan_en`` and
``test_mode`` are held at 0 by case analysis. ``test_mode`` holds every
flop's reset inactive, enables every clock gate and holds the SRAM enables
low. There are eight chains, each within one domain: chains 0 to 4 on
``clk_core``, 5 on ``hclk``, 6 on ``clk_smp_a`` and 7 on ``clk_smp_b``.
``scan_in[k]`` and ``scan_out[k]`` are timed against chain ``k``'s clock in
both modes. No chain ends on a synchronizer's first stage. Flops are
``sg13g2_sdfrbpq_1`` after scan insertion.

Memories
--------

The ten ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97 um, every
pin on the south edge in Metal2, obstructions up to Metal4) are four banks per
antenna and two dump buffers. ``cor_sram_2p`` ties the BIST inputs low and
``A_DLY`` and ``B_DLY`` high, sets the bit mask to all ones, and gates the
enables with ``test_mode``.

The read path binds. The clock-to-output time is 5.25 to 5.57 ns at the slow
corner, up to 5.85 ns with the 5% derate. With 0.225 ns of uncertainty and
0.34 ns of setup for ``sg13g2_sdfrbpq_1``, 7.5 - 5.85 - 0.225 - 0.34 = 1.09 ns
is left for wire and skew, so ``DOUT`` goes straight into a register beside
the pin. Each macro's clock pin and its 32 read-data registers hang on shared
leaf buffers, with a local skew of 0.15 ns at most. Address and enable need up
to 0.85 ns of setup and up to 1.0 ns of hold at the slow corner, so hold
buffers are expected on those pins.

Floorplan
---------

The outline is an L, the bounding box of about 1.5:1 with the notch (40% of
the width and 45% of the height) at the northeast. The notch holds the
digitizer interface outside this block. It carries a hard placement blockage,
routing blockages on every layer, no power straps and a 10 um keep-out.

The sizes come from the first synthesis: the L's core area is
``(cell area + macro area) / 0.52``, and the bounding box is that area
divided by ``1 - 0.40 * 0.45 = 0.82``, at 1.5:1. Every flop counts at the size
of its scan twin, because the swap after the floorplan makes each one a scan
flop. The floorplan script then grows the box until the placeable L, less the
notch and its keep-out on the site and row grid, holds the target.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells, with 5,896 flops at scan size
     - 643,902 um2
   * - Ten SRAMs
     - 962,666 um2
   * - L core at 52%
     - 3,089,553 um2 needed, 3,096,745 um2 placeable
   * - Core box, die
     - 2,384.64 x 1,591.38 um, 2,404.80 x 1,614.06 um
   * - Notch (die corner)
     - from (1,442.88, 888.30) um, 961.92 x 725.76 um

The north arm is the binding dimension: four macros and two channels take
``4 * 136.97 + 2 * 82.27 = 712.4`` um, with channels of 82 um where room
allows, against the 726 um between the core's north edge and the notch
keep-out, so bank B0 stays in the arm. If the height falls short, B0 moves
below the notch floor into the elbow.

The A banks sit flush with the east core edge below the notch, in facing
pairs (one mirrored) whose pins face a 60 um channel holding the read-data
registers, address logic and write logic, with the A arbiter and crossbar in
a column to their west. The B banks sit against the notch's west wall, with
their channels opening onto the wall where the B sample pins are. The dump
buffers form a facing pair in the southwest corner beside the AHB logic. The
lanes fill the elbow and the north arm west of the B banks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``clk_core``, ``por_n``, ``core_epoch``, ``core_stop_req``,
       ``core_stop_ack``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - Notch floor
     - ``clk_smp_a``, ``smp_a_data``, ``smp_a_valid``
   * - Notch west wall
     - ``clk_smp_b``, ``smp_b_data``, ``smp_b_valid``
   * - South
     - ``hclk``, AHB-Lite, ``irq``

The notch pins stand 0.3 um back from the notch edge, so that the routing
blockage can start at the edge itself without breaking their spacing.

Port budgets count from the mean clock arrival at the registers, except the
sample ports, which are timed at the pin against the forwarded clock (7.0 ns
maximum and 1.5 ns minimum). With 3.5 ns of insertion delay the sample
inputs' hold needs about 2 ns of delay ahead of their first register.

Clock gating
------------

Most register banks of the block load far less often than their clock runs.
A lane's word buffer loads one word in sixteen cycles, and its model copies,
rates and header copies load a few times in an integration. In release 1.1
every such bank was clocked on every edge and held its value through a
feedback multiplexer, and the registers and clock trees drew 48 mW of the
block's 62.9 mW on the workload (record *Power breakdown of release 1.1 under the workload*).
Release 2.0 gates these banks, so that their registers and the tree below
each gate see an edge only when the bank loads.

Every gate is a ``cor_clock_gate`` (``sg13g2_slgcp_1``, a latch that opens
while the clock is low and an AND), with ``test_mode`` on its scan enable. A
gated bank drops its load condition from its ``always_ff``, so the enable is
the only thing that decides when it loads. Each enable is computed from
registers of the gate's own clock, never from a synchronizer's first stage or
a foreign clock. Every enable also contains the inverted reset of its region,
so that the gate is open during reset. The reset acts asynchronously in the
cells, but a zero-delay simulation that starts in reset sees no falling edge
of the reset and clears a flop only at a clock edge.

Gated banks
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Bits
     - Clock
     - Enable (besides the reset)
     - Gates
   * - Lane (each)
     - Pending model (``pending_delay``, ``pending_delay_rate``,
       ``pending_phase``, ``pending_phase_rate``)
     - 128
     - ``clk_core``
     - The model copy after an arm (``copy``)
     - 4
   * - Lane (each)
     - Active rates (``delay_rate``, ``phase_rate``)
     - 64
     - ``clk_core``
     - Lane clock enable and model load
     - 2
   * - Lane (each)
     - Header copies (``header_delay``, ``header_phase``)
     - 64
     - ``clk_core``
     - Lane clock enable and the first step of an integration
     - 2
   * - Lane (each)
     - ``record_start``
     - 18
     - ``clk_core``
     - Lane clock enable and the start of an integration
     - 1
   * - Lane (each)
     - ``tick_index``
     - 18
     - ``clk_core``
     - Lane clock enable and a tick marked, not cleared
     - 1
   * - Lane (each)
     - Word buffers A and B, one gate a word
     - 256
     - ``clk_core``
     - Lane clock enable, a word pushed, the write pointer at the word
     - 8
   * - Read crossbars A and B
     - ``word_data``, a gate a lane
     - 192
     - ``clk_core``
     - A bank delivers a word to the lane
     - 6
   * - Dump
     - Captured word (``capture_data``, ``capture_addr`` and its flags)
     - 46
     - ``clk_core``
     - A record word requested
     - 1
   * - Dump
     - Buffer write (``wr_data``, ``wr_addr``)
     - 40
     - ``clk_core``
     - A captured word to write
     - 1
   * - Dump
     - Integration start and sequence (``current_start``, ``current_seq``,
       ``next_seq``)
     - 50
     - ``clk_core``
     - An integration opened
     - 1
   * - Dump
     - ``short_last``
     - 18
     - ``clk_core``
     - A new discarded integration
     - 1
   * - Time base
     - ``stamp_taken_a``, ``stamp_taken_b``, ``epoch_stamp``, ``ref_base``
     - 72
     - ``clk_core``
     - The stamp or reference taken
     - 4
   * - AHB slave
     - Model registers, a gate a word
     - 384
     - ``hclk``
     - A write of that word in its data phase
     - 12

With three lanes this gates 2,446 of the 5,896 registers with 80 gates, beside
the three lane gates of release 1.1, which stay. A gated bank behind a lane
gate is not gated twice: its gate takes ``clk_core`` and the lane's clock
enable joins its own, which is exactly the nested function with one gate
level less on the deepest trees. The crossbar's ``word_data`` held zero in
the cycles without a word in release 1.1 and now holds the last word. The
lane reads it only with ``word_valid``, so nothing at the ports changes. The
AHB model registers cross to ``clk_core`` as levels and are gated on
``hclk``, which changes nothing for the crossing, because the ``ARM``
handshake holds them (writes get ERROR while a lane is armed).

Banks that never gate
~~~~~~~~~~~~~~~~~~~~~

These stay on their ungated clock, whatever their activity:

* synchronizers (``cor_sync``), reset synchronizers (``cor_reset_sync``) and
  the regional reset stages, because a gate would add a clock-to-data path to
  a metastable stage or delay a reset release;
* the clock-loss monitors, the capture hold and the clock-stop handshake in
  ``cor_clock_reset``, which must run while other logic is idle;
* every toggle that crosses to another clock (``applied_toggle``,
  ``arm_toggle_q``, ``handoff_toggle``, ``release_toggle_q``,
  ``drop_toggle``, ``short_toggle``, stamp toggles and epoch markers), split
  from their banks where they shared an ``always_ff``;
* the capture units on the sample clocks, whose banks load every other cycle
  and whose clocks stop and restart with the antennas;
* the SRAM read-data registers, which share leaf buffers with the macro clock
  pin for the 1.1 ns read margin;
* banks that load in most cycles of the workload (accumulators, delay and
  phase, positions, step counts, the correlator pipeline), where a gate saves
  less than it costs;
* the AHB response flops and the small configuration registers.

The SRAM ports are enabled only in the cycles that move a word already (the
ring banks' write enables in 12.5% of sample-clock cycles and read enables in
16.9% of core cycles on the workload), so their enables are unchanged.

Margins of the gated trees
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` tree of release 1.1 at the slow corner reached its sinks
between 2.644 and 3.014 ns (skew 0.370 ns) against limits of 3.5 and 0.6 ns,
with a worst clock-pin transition of 119 ps against 150 ps. A gated register
sits behind the gate (about 0.18 ns at the slow corner into its driver), a
buffer of drive 4 beside it, because the gate cell has drive 1, and the gated
tree's root buffer and leaves, 0.50 to 0.63 ns in all. The bank gates of each
region are fed by a tree of their own from the input of the region's last
branch repeater, in place of hanging on the regional register tree, so that
the gate takes the place of levels of that tree. ``hclk`` is split the same
way at its pin into a register tree and a gate tree.

Each bank gate is placed at the middle of its registers before the trees are
built, because placement leaves a gate beside the logic of its enable, up to
300 um from its registers. The gates of a region hang on buffers of drive 8,
one for each group of up to eight neighbouring gates (the gates are halved
along the longer side of their spread until each group holds eight or fewer).
The groups hang on a buffer of drive 16 at the region's tap, and from eight
groups on on one such buffer for each half, which keeps the edge within
150 ps across the elbow. The tree builder had given these few, scattered
sinks a chain of up to 13 small buffers, which made the gated trees the latest
of ``clk_core`` (3.59 ns at the slow corner on the layout of release 2.1
before this change).

A bank's registers sit beside their data, and the registers of one gate lie
up to 500 um apart (1,150 um for the dump's integration start), so a gated
tree built with the 60 um clusters of the register trees took up to 34
buffers and 1.4 ns below its gate. The gated trees are therefore built first,
with clusters of up to 200 um, and each gated tree is balanced on its own
against the regional, lane and ``hclk`` trees: after the trees are built, every
tree whose mean arrival is more than 0.12 ns before the latest of its clock
is padded at its root. The targets are every ``clk_core`` sink within 3.35 ns
(0.15 ns of insertion margin) with a spread of at most 0.47 ns, that of release
1.1 plus 0.1 ns, and every
clock-pin transition within 150 ps at the slow corner.

An enable is launched by flops of the register trees and captured at the
gate, whose clock arrives 0.50 to 0.63 ns before its registers' clocks. At
the slow corner the enable therefore has 7.5 ns less the setup uncertainty
(0.225 ns), the earlier gate clock, the gate's setup (0.11 to 0.18 ns) and
the 5% derate on the clock paths that launch and capture do not share. The
deepest enables are the model copy and the tick mark, which read the lane's
next state. As data inputs of their banks they had 1.29 and 1.53 ns of slack
in the sign-off run of release 1.1, so 0.7 to 0.9 ns is left at the gates.
The inverted regional reset in every bank gate's enable comes from the
regional reset stage over the reset net, about 5.5 ns after the stage's
clock at the far lanes, against about 6.1 ns, so it is the other deep
enable. The three lane gates take no reset term, because their clock pins
arrive about 2.2 ns before the reset stages' and their enable register
already resets to 1. At the fast corner the early gate clock gives the gate's
hold check the same margin, so gating hold cannot fail unless a gate lands on
a later branch than the flops that drive its enable.

In scan shift ``test_mode`` opens every gate, and a chain through gated and
ungated flops sees the gates' skew, which hold repair in shift mode covers.
When ``clk_core`` stops, the gates' latches keep their state and no enable
input changes until the clock returns, except through a reset, which opens
every bank gate. No gate sits on a sample clock, so the loss of a sample
clock does not involve a gate. The lane accumulators stay on their lane gate,
but the lane trees lose the gated banks and are padded again, so their reset
removal at the fast corner is checked again on the new layout.

Power grid and clock trees
--------------------------

Cells get Metal1 rails. Metal5 straps run horizontally over every macro and
cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).
TopMetal1 straps run vertically over the whole L and carry the block's supply
pins. TopMetal2 belongs to the chip grid, and the block draws nothing on it.
Signals use Metal2 to Metal5.

The ``clk_core`` tree starts at the west pin, runs a trunk of repeaters to
the elbow and branches to taps in the elbow, the east arm and the north arm.
The three lane clock gates are fed from the end of the trunk, each by a buffer
of its own, because the lane trees are the deepest. The bank gates of each
region sit at the middle of their registers and hang on groups of up to eight
from the region's branch, and ``hclk`` splits at
its pin into a register tree and a gate tree (section *Clock gating*). The gate
cell has drive 1, so a buffer of drive 4 stands beside each gate's output and
the gated tree hangs below it. After the trees are built, each regional, lane
or gated tree that arrives more than 0.12 ns before the latest of its clock
is padded at its root until they agree. Each ring SRAM's 32 read-data
registers hang on shared leaf buffers under one local driver. Up to release
2.1 the SRAM's clock pin hung on those leaves too, and the grade feeds it
about 0.4 ns earlier by a buffer of its own (section *160 MHz grade*). Each
sample clock enters a buffer of drive 16 beside its pin and its tree hangs
below it, because the pins on the notch wall sit in the gap beside a bank and
the input's own drive cannot carry a route round that bank within 150 ps. Each
other tree stays in its region. Every tree is built to the slow corner, with a
fanout limit of 8, and the three regional reset stages are placed in their
regions before the tree.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

Every pin of every clock tree (buffers, gates, clock pins of flops and SRAMs)
is held to a transition of 150 ps at every corner, and the trees are built to
meet it at the slow corner. The limit stands in the constraints of both modes
(``set_max_transition -clock_path``). It follows from the slow-corner tables
of the scan flop and the SRAM:

=================================== ======= ======= ======= =======
Clock transition at the pin (ps)    19      97      150     174
=================================== ======= ======= ======= =======
Flop clock to Q, rising (ns)        0.272   0.315   0.338   0.349
SRAM clock to read data (ns)        5.28    5.30    5.32    5.33
=================================== ======= ======= ======= =======

The flop's clock-to-Q grows by 0.56 ps per ps of clock transition up to
97 ps and by 0.44 ps per ps beyond, and the SRAM's read access by 0.33 ps per
ps (read data loaded with 5 fF). Setup of both falls as the clock edge slows,
so clock-to-output sets the limit. At 150 ps a flop loses 66 ps and the SRAM
42 ps against a 19 ps edge, which the SRAM read path's 1.1 ns margin and the
225 ps of setup uncertainty absorb, while a looser limit of 250 ps would cost
a flop about 100 ps. The same 150 ps is sign-off's bar on clock pins at the
typical corner, which the slow tree meets with room, because slews at typical
are about 0.6 of those at slow.

The clock check reads the slews on each corner's own parasitics. The kit's
nominal extraction rules are spread by 17% in resistance and 12% in
capacitance, up at slow and down at fast, because the kit's minimum and
maximum rule sets put about 2.5 times the nominal capacitance on the wires
and do not match its calibrated nominal rules. The tree builder is given a
transition target of 110 ps, so that the built tree keeps the limit on those
wires.

Scan stitching by location gives five ``clk_core`` chains of 1,003 and 1,004
flops, one ``hclk`` chain of 550 and one chain of 164 on each sample clock.
The synchronizers' first stages and the SRAM read-data registers stand at the
head of their chains, never at the end.

RTL freeze
----------

The RTL was frozen at commit ``2a376e0``, after the first routed layout and the
restart simulation. From there on an RTL change needs a reason from a report,
a review or a failing test, and the design review covers any change to the
architecture. Release 1.1 changed the AHB slave's reset behaviour, and release
2.0 gated the clocks of 31 banks (section *Clock gating*), on the power
breakdown of release 1.1 and after the review of its plan.

160 MHz grade
-------------

Release 3.0 runs ``clk_core`` at 160 MHz (6.25 ns) with the RTL, pins, pin
order and outline of release 2.1, so that it drops into the same chip
floorplan. ``hclk`` and the sample clocks keep the periods that the fabric and
the digitizers set. The sections above derive the block at 7.5 ns, and this
section gives what changes at 6.25 ns. It was planned from a trial in which
the RTL of 2.1 was placed on 2.1's floorplan and clock plan with ``clk_core``
at 6.25 ns and taken through global route (record *Trial of the 160 MHz
grade*), and built after a second trial with the two tree changes below
(record *Clock tree of the 160 MHz grade*). ``make route-trial`` takes the
layout through global route with its path classes, picture and congestion
map.

``constraints/func.sdc`` and ``constraints/shift.sdc`` set ``core_period`` to
6.25 ns ahead of ``common.sdc``. The setup uncertainty of ``clk_core`` stays at
0.225 ns, which is 3.6% of the new period, because the limits hold it at that
figure or more. Every crossing and ``por_n`` is bounded by one core period,
6.25 ns, and the alive toggles' crossing by 1.0 ns (section *Cycle figures*).
In shift mode every clock stays at 40 ns with 1.2 ns of uncertainty.

Trial paths
~~~~~~~~~~~

The table gives the worst setup slack of each path class at the slow corner
with global-route parasitics, and the number of ends failing and under 0.3 ns
in the first trial. The 133 MHz column is the same script on the global-route
database of the 2.1 layout (clean build of ``6978453``), and the last column is
the second trial, with the tree changes of section *Clock plan*.

.. list-table::
   :header-rows: 1

   * - Class
     - 133 MHz (ns)
     - 160 MHz, first trial (ns)
     - Ends failing, under 0.3 ns
     - 160 MHz, second trial (ns)
   * - Clock gate enable
     - +0.784
     - -0.141
     - 5, 15
     - +0.440
   * - SRAM read data
     - +1.352
     - +0.039
     - 0, 256
     - +0.522
   * - Lane model and control
     - +0.894
     - +0.255
     - 0, 2
     - +0.472
   * - Lag correlator
     - +0.792
     - +0.295
     - 0, 1
     - +0.421
   * - Lane fetch
     - +0.918
     - +0.306
     - 0, 0
     - +0.441
   * - AHB ports (``hwdata`` to ``hreadyout``, on ``hclk``)
     - +0.537
     - +0.535
     - 0, 0
     - +0.350
   * - Time base
     - +1.395
     - +0.755
     - 0, 0
     - +0.957
   * - Bank grant
     - +0.879
     - +0.871
     - 0, 0
     - +1.612
   * - Clock crossings, bounded by one core period
     - +1.698
     - +1.059
     - 0, 0
     - +0.191, the alive toggles at 1.0 ns
   * - Dump
     - +1.522
     - +1.074
     - 0, 0
     - +0.839
   * - Core reset recovery
     - +1.521
     - +0.982
     - 0, 0
     - +0.751
   * - SRAM address and enable
     - +1.781
     - +1.149
     - 0, 0
     - +1.196
   * - Read crossbar
     - +3.526
     - +2.560
     - 0, 0
     - +2.643

In the first trial hold at the fast corner is met on every class, the worst at
+0.075 ns (an SRAM write-data pin), and reset removal at +0.241 ns. The ``clk_core`` ports
keep at least +1.485 ns (``scan_in[1]``, against its 3.0 ns budget) and
``por_n`` +3.970 ns. The bank grant's worst path runs from
``u_arbiter_b.pending_bank[0]`` to ``u_arbiter_b.grant[2]``. At 133 MHz the
final layout read within 0.1 ns of these global-route figures on the SRAM read and
the lag correlator, and 0.1 ns worse on the gates.

The five failing ends are lane 2's pending-model gates and tick gate. Their
enables run from the lane's delay register through about 24 levels, but the
loss is in the clock: the gate's clock pin is reached at 1.25 ns and the
enable's launching flop at 3.14 ns, because each gated tree is padded below
its gate to arrive with the other trees. The gate's setup check loses that
1.9 ns. Every gate other than the pending-model and tick gates of the three
lanes, including the bank gates whose enables hold the regional reset term,
keeps more than 0.6 ns. The SRAM read comes next. The macro's clock-to-output is 5.62 ns at
the slow corner with the derate, which leaves 6.25 - 5.62 - 0.225 - 0.34 =
0.065 ns when the macro and its registers are clocked on one edge. In the trial
the macro is reached 0.29 ns after its registers at the late and early
derates, and the common clock path gives 0.27 ns of that back, so the read
keeps +0.039 ns.

Routing demand is that of 2.1: 380 global-route cells over their adjusted
capacity against 439 at 133 MHz, every one with free tracks, at the west
mouth of the channel between banks B0 and B1 and in the 8 um strip between
the B banks and the notch wall.

Remedies by class
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Remedy
     - Outcome
   * - Clock gate enable
     - Clock tree. The pending-model and tick gates leave their region's gate
       group and take their clock from a later point of the ungated trees
       (section *Clock plan*). If a gate still missed, its enable would be
       formed one cycle ahead from registered terms of the same state, so
       that the bank loads on the same edge.
     - Built. The final layout keeps +0.311 ns at these gates, so no enable
       is formed ahead.
   * - SRAM read data
     - Clock tree. Each ring macro is clocked about 0.4 ns before its 32
       read-data registers (section *Clock plan*). A two-cycle read with the
       crossbar's register taken out was the fallback, to be decided on the
       second trial at global route. It would keep five cycles to the lane,
       but a bank could then start a read only every second cycle.
     - Built. The second trial kept +0.522 ns with the macro's 5.56 ns, and
       +0.232 ns against the worst clock-to-output of 5.85 ns, so the
       one-cycle read stands. The final layout keeps +0.402 ns.
   * - Lane model, lane fetch
     - Synthesis and repair first. If the routed layout missed, the 45-bit
       delay step would be split at the binary point, because only the
       integer part selects the B sample.
     - Not needed. The final layout keeps more than +0.3 ns.
   * - Lag correlator
     - Placement keeps each lane's correlator in its strip. If the routed
       layout missed, each 24-bit accumulator would be split into two halves
       with a registered carry.
     - Not needed.
   * - AHB ports
     - None. The paths run on ``hclk``, whose period does not change.
     - +0.456 ns at ``hreadyout`` on the final layout.
   * - Other classes
     - None. Each kept more than 0.7 ns in the first trial.
     - Met.

No class needed a pipeline stage or any other change of the RTL, so the grade
changes no cycle count that the specification states, and its RTL is that of
2.1.

Bank grant and the read to the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter still grants and drives the SRAM address in the cycle in which it
decides. The macro's earlier clock takes its lead from the address and enable
and gives it to the macro's hold checks and to the read data. On the final
layout at the slow corner the five cycles from request to lane keep these
slacks: the lane's request register +0.442 ns (lane fetch), the grant
+1.140 ns, the address and enable at the macro +0.343 ns, the read into the
register beside the macro +0.402 ns and the crossbar +0.713 ns (its word gate).
The read-data hold at the fast corner keeps +1.635 ns. The RTL assertion that
holds every granted read to five cycles stays as it is.

Core reset release
~~~~~~~~~~~~~~~~~~

The core reset leaves its synchronizer, passes one registered stage per
region (elbow, east arm, north arm) and reaches every lane accumulator's
reset pin within one cycle. In the first trial, recovery at the slow corner
had +0.982 ns in 6.25 ns (the north arm's stage to the B arbiter) and removal
at the fast corner +0.241 ns (the synchronizer to the elbow's stage). Removal
does not depend on the period. The final 2.1 layout had +1.987 ns of recovery
at 7.5 ns and +0.213 ns of removal. A fourth stage for the B arbiter and
crossbar was held ready for recovery under 0.3 ns on the routed layout. The
final layout of the grade keeps +1.059 ns of recovery at the slow corner (the
north arm's stage to lane 1) and +0.301 ns of core reset removal at the fast
corner (the east arm's stage to the A arbiter), so the three stages stay.

Clock plan
~~~~~~~~~~

The clock plan of 2.1 stands with two changes, which the tree script makes
after the tree builder and the first balance (record *Clock tree of the
160 MHz grade*). The targets are unchanged: every ``clk_core`` sink within
3.35 ns at the slow corner (the limit is 3.5 ns), a spread of at most 0.47 ns
with the macros counted as sinks (the limit is 0.6 ns), and every clock-pin
transition within 150 ps.

* The pending-model and tick gates leave their region's gate group, where the
  gate's clock came 1.9 ns before the lane registers that launch its enable.
  Once every tree is balanced, each of these gates loses the pads of its own
  tree and hangs on the latest ungated ``clk_core`` net within 200 um, with a
  free load under the fanout limit of 8, from which its unpadded tree still
  reaches its registers by the latest mean arrival of the clock. Its tree is
  then padded again on its own. No regional root is padded after a gate has
  moved, because a pad there would move the gate too. Twelve of the 15 gates
  move, from about 1.45 ns to between 1.57 and 2.37 ns, and three of lane 1
  find no later net and stay in their group.
* The read-data registers of each ring macro are delayed above their leaves
  to the latest register arrival of the clock, and the macro's clock pin
  leaves the shared leaf for a buffer of its own on the latest net above them
  that leads by at least 0.40 ns. A pad at the pin takes back a lead beyond
  0.45 ns. The leads come out at 0.32 to 0.45 ns, so the macros lie at the
  early end of the spread and their registers at the late end. A lead taken
  from the regional tree instead put a macro 0.82 ns before the latest
  register. The clock check holds each lead to 0.30 to 0.50 ns: at 0.165 ns
  the read keeps nothing against the worst clock-to-output of 5.85 ns
  (6.25 - 5.85 - 0.225 - 0.34 + 0.165 = 0), and at 0.50 ns the registers
  keep 0.1 ns of the 0.6 ns spread.

On the final layout ``clk_core`` reaches its sinks from 2.436 to 2.946 ns at
the slow corner, a spread of 0.510 ns with the macros, which misses the plan's
0.47 ns but meets the limit. Gating hold at the fast corner, read as a class
of its own, keeps +0.585 ns at ``g_lane[1].u_lane.g_pending_gate[2]``. The
worst clock-pin transition is 144 ps at the slow corner, at the clock pin of
that gate, against the 150 ps limit. The ``hclk`` and sample-clock trees do
not change.

Cycle figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 133 MHz
     - 160 MHz
   * - Sample clock loss flagged (``loss_flag_cycles``)
     - 24 core cycles, 180 ns at 133 MHz and 150 ns at 160 MHz
     - 142 ns from the alive toggle's flop (the chain above), 18.9 cycles
     - 146.6 ns from the pin with the grade's bounds (below), 23.5 cycles;
       144.888 ns on the final layout, 23.18 cycles
   * - Clock stop acknowledged (``stop_ack_cycles``)
     - 16 core cycles
     - 10 cycles, 75 ns
     - 10 cycles, 62.5 ns
   * - Core resumes after the request falls
     - 64 core cycles
     - in cycles, 480 ns
     - in cycles, 400 ns
   * - AHB access with ``clk_core`` stopped (``ahb_stopped_cycles``)
     - 8 ``hclk`` cycles
     - 2 cycles
     - 2 cycles
   * - Lane capacity against 128 Msample/s
     - at least 128 Msample/s
     - 133.3 Msample/s
     - 160 Msample/s

The loss flag is the close one. Its chain runs on ``hclk`` and does not get
shorter with the core clock, while 24 core cycles shrink from 180 to 150 ns.
The chain above counts from the alive toggle's flop. From the sample clock's
pin it also holds that clock's insertion delay (3.5 ns at most), the ``hclk``
skew between the synchronizer and the status register (0.6 ns at most) and
the path from the status register to the ``irq`` pin. The crossing of the
alive toggle is bounded only by the general 6.25 ns, although it took
0.48 ns in the trial. At those bounds the chain reaches 151.9 ns, 24.3 cycles.
The grade therefore bounds the alive toggles' crossing by its own
``set_max_delay`` of 1.0 ns, and its own check (``make loss-chain``) reads the
chain's delays on the final layout at the slow corner and fails above 24 core
cycles of the constraints' period. With 1.5 ns from the status register to
``irq`` the chain is 3.5 + 1.0 + 140 + 0.6 + 1.5 = 146.6 ns, 23.5 cycles. The
check counts the crossing with the first stage's setup and the ``hclk`` skew
as the status register's late arrival less the first stage's early one, less
their shared tree's pessimism. On the final layout it reads 144.278 ns for
antenna A (1.875 ns of insertion, 0.755 ns of crossing, 0.103 ns of skew and
1.544 ns to ``irq``) and 144.888 ns for antenna B, 23.18 core cycles.
The monitor keeps its four cycles without a change, the fewest that a running
64 MHz clock can never show with one metastable sample, and no register may
be added between the detector and ``irq``. The clock-stop figures count core
cycles and keep their cycle counts. The lanes' spare capacity grows from 5.3
to 32 Msample/s, so a dump's backlog is caught up in a sixth of the time.

Power goal
~~~~~~~~~~

The goal is set from 2.1's breakdown on the workload (record *Release 2.1*,
section *Power by group*), with each group scaled by the rate of its own
clock. The ``clk_core`` groups scale by 7.5 / 6.25 = 1.2. Logic and SRAMs are
scaled as ``clk_core`` groups too, because the breakdown does not split their
``hclk`` and sample-clock shares. The moved gates take their clock from
existing ungated nets and shed 36 of the pads below them, and the ring macros
add 21 buffers on ungated branches (a feed buffer each, 7 delay buffers above
the read registers and 6 pads). Moving the padding above all 80 bank gates
instead would have added 431 buffers that toggle on every edge, about 2.9 mW
at 6.8 uW each (2.1's ungated padding buffers draw 5.7 uW at 133 MHz).

.. list-table::
   :header-rows: 1

   * - Group
     - 2.1 (mW)
     - Scale
     - 160 MHz (mW)
   * - ``clk_core`` trees, ungated and gated, and the clock gates
     - 12.899
     - 1.2
     - 15.479
   * - ``clk_core`` registers, ungated and gated
     - 19.107
     - 1.2
     - 22.928
   * - Logic, buffers and inverters
     - 6.717
     - 1.2
     - 8.060
   * - SRAMs
     - 7.985
     - 1.2
     - 9.582
   * - ``hclk`` and sample-clock trees and registers
     - 2.802
     - 1.0
     - 2.802
   * - Total
     - 49.509
     - 
     - 58.851

The grade's goal is 58.9 mW on the workload at the typical corner, under
2.1's 49.51 mW scaled by 1.2 (59.41 mW) and by 160/133 (59.6 mW). The scaling
errs high. Only the ungated trees and registers and the gates (9.60 mW on 2.1)
toggle at the core clock's rate, and the rest follows the samples, which
would give 51.4 mW. A layout over the goal is diagnosed by group before any
change.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

Main builds one layout, the grade's, and ``make signoff`` and CI run the
grade's configuration. Release 2.1's configuration stands at its commit.

* ``signoff/traunsee_cor.toml`` includes the locked
  ``signoff/traunsee_cor.limits.toml`` under the name that the lock check
  holds to it, and ``design.json`` gives ``clk_core`` as the first clock at
  6.25 ns. The sign-off command runs every bench run with ``+period_ns=6.25``.
* A goal on ``period_ns`` (at most 6.25) fails the run if the design file
  falls back to 7.5 ns, and the power goal is 58.9 mW. Both were set before
  the grade's first layout.
* ``[frozen]`` holds the grade's ports, pins, pin order and outline to the
  final DEF of 2.1, which ``make release-2.1`` rebuilds from commit
  ``6978453`` into ``build/release_2_1`` and checks against MD5
  ``76ae39a8...``, as ``make release-1.1`` does for 1.1.
* The extra bench runs the grade's RTL in lockstep with the RTL of 2.1 (a
  copy of ``6978453`` in ``tests/fixtures/release_2_1``) at 6.25 ns, every
  output compared at every edge. It catches six planted faults, among them an
  acknowledge of a clock stop one cycle late.
* ``make signoff`` runs every own check with the grade's constraints: scan
  shift, the four-state simulation, clock insertion, skew and slew at every
  corner and mode, the macros' leads, the loss-flag chain on the final layout,
  the hand-off views against the flat block, the restart simulation with
  ``clk_core`` at 6.25 ns, whose resume is counted in core cycles, and the
  kit's extra DRC rules, which run beside the other checks with a sign-off
  configuration of their own (``signoff/traunsee_cor_drc.toml``).
* The two-cycle read was decided on the second trial at global route, with
  the read-data setup against 5.85 ns and gating and read-data hold at the
  fast corner, and is not built.

Spare cells
-----------

Release 3.1 adds spare cells to the 160 MHz grade, with the RTL, pins, pin
order, outline and clocks of release 3.0, so that a later change of function
can be made in the metal and via masks alone. The spares are created after
global placement by ``flow/spares.tcl`` (sourced by
``flow/post_global_place.tcl`` after the scan stitch), found by query and
placed by the legalizer with the rest. A fix then takes the nearest spares,
cuts their tie connections and wires them in, and no cell moves.

Mix
~~~

The mix follows the fixes that this RTL would most likely need. Most of its
control is registered enables, flags and AHB register bits, with short cones
in front of them.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells that it takes
     - Stages
   * - An enable inverted
     - an inverter
     - 1
   * - An enable gated by another term
     - a NAND2 or NOR2 where the polarity allows, or with an inverter
     - 1 or 2
   * - A term added to a register's next state
     - an AND-OR-invert or OR-AND-invert, or a NAND2 pair
     - 1 or 2
   * - A flag held or masked
     - a 2:1 mux on the register's feedback, or a NOR2 or NAND2
     - 1
   * - A parity or toggle term
     - an XOR
     - 1
   * - A reset value changed from 0 to 1
     - two inverters, around the register's D and Q
     - 2, both in the loop of a held register
   * - A bit added to an AHB register and its read mux
     - a flip-flop on ``hclk``, a 2:1 mux for the write enable, an
       AND-OR-invert into the read mux
     - 1 each
   * - A register added behind a lane or bank clock gate
     - a spare flop on the ungated tree and the 2:1 mux on its feedback,
       selected by the gate's enable
     - 1
   * - A load moved to a far register, or a constant
     - a buffer of drive 2 or 8, a tie cell
     - 1

Every cluster holds the same gates, two tie cells with open outputs, and the
tie-off cells that hold its spares' inputs:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a cluster
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
   * - ``buf2``, ``buf8``
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
   * - ``tieoff_lo``, ``tieoff_hi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - one for every eight tied pins
   * - ``flop_core``, ``flop_hclk``, ``flop_smp_a``, ``flop_smp_b``
     - ``sg13g2_sdfrbpq_1``
     - 0 or 2 of each domain (below)

A cluster is complete when it holds the whole gate mix and its tie-off cells.
The flip-flop is the design's own scan flop with asynchronous reset. A
non-inverting AND2 and OR2 would let the gating and term fixes take one
stage. A trial with them and a second mux in every cluster moved the latest
``clk_core`` register from 2.70 to 3.15 ns and left +0.06 ns of setup
against +0.37 ns, because the tree builder answers any change of the
placement with a different tree (record *Release 3.1*), so the mix stays as
above and the two-stage fixes get a reach of their own (below).

Spare flip-flops
~~~~~~~~~~~~~~~~

Each spare flop hangs on a leaf of its domain's ungated tree from the start.
Its clock pin is joined to the domain's clock net before the trees are built,
so the tree builder counts it as a sink and balances it with the registers
around it. A fix then wires only D, Q and the reset, and the tree, its skew
and its transitions stay as signed off. The other choice, a clock pin tied
off and joined to a leaf by the fix, would add a load to a leaf that was
balanced without it. That load moves the leaf's arrival and slew, and a leaf
already at the fanout limit of 8 cannot take it, so the fix would have to
rebuild part of the tree in metal. It is not used.

The spare flops cost each tree a few sinks (88 of about 5,200 on
``clk_core``) and draw clock power on every edge. Their D, scan input and
scan enable are tied low and their reset high, so they shift nothing and sit
on no chain. The chains, their lengths and the scan shift simulation are
unchanged. A fix that uses a spare flop ties its reset to the reset net of
the nearest register of its domain. Recovery at the slow corner keeps more
than 1.0 ns (section *Core reset release*), which covers the 0.3 ns of a
200 um wire from a drive-1 reset leaf. The flop stays off the chains, or is
joined to a chain of its own domain with four edits: the chain link cut, its
scan input on the link, its scan enable on ``scan_en`` and its output on the
next flop's scan input. The join's shift hold at the fast corner is then part
of that fix's sign-off.

The flops go only where a domain needs them. For each clock domain, the
script gives a pair to the cluster that brings the most of that domain's
registers within reach, and repeats until every register of the domain has a
spare flop of its own domain within reach. Clusters far from a domain's
registers get none of its flops, because a sink far from the rest would
stretch that tree. On the first layout with spare flops on every cluster,
the ``clk_core`` tree came out 0.4 ns later, and one sample clock B branch
of drive 2 over 290 um had a 161 ps edge at the slow corner (record
*Release 3.1*).

Reach and count
~~~~~~~~~~~~~~~

A fix cuts a net and puts a spare into it, so the net's driver drives a wire
to the spare and the spare drives a wire back. With the spare at a wire
distance ``d`` from the cut, both wires are about ``d`` long. At the slow
corner an X1 gate's rising output slows by about 10 ps per fF (9.4 for
``sg13g2_a21oi_1``, 10.9 for ``sg13g2_o21ai_1``), and a signal wire carries
0.173 fF per um (the platform's estimate), so the fix costs about 3.5 ps per
um of ``d`` on top of the spare's own 0.15 ns, and another 0.15 ns for the
slower edge at the next input. A one-stage fix at 200 um therefore adds
1.0 ns, and 1.05 ns with sign-off's 5% derate. In release 3.0's sign-off run
(func, slow corner), 88% of the lane endpoints, 95% of the dump writer's,
79% of the arbiters' and crossbars' and 99 to 100% of the AHB, capture and
time-base endpoints kept 1.05 ns or more. The reach of a one-stage fix is
therefore 200 um. Two stages (a NAND2 with an inverter) reach
``(1.0 - 0.45) / 0.0035 = 157`` um, and the two inverters of a reset-value
change in the loop of a held register, with four wires, reach
``(1.0 - 0.45) / 0.0069 = 80`` um. The spare check gives the share of cells
within each.

No metal-only fix is promised on a path with less than 0.37 ns of slack, the
derated cost of one stage at 15 um. Those are the bank grant to the SRAM
address, the read into the register beside the macro and the crossbar's word
gate (section *Bank grant and the read to the lane*), which hold datapath
timing that a fix of control would not touch. A fix there moves the cut to a
point of more slack or needs a new base layer.

The script chooses the sites 30 um inside the reach (170 um, and 185 um for
the flops), because legalization, repair and the trees move cells and add
buffers after global placement. It bins the logic in 10 um squares, moving a
cell that global placement left on a macro or in the notch to the nearest
free side. It then takes the bin farthest from every site and puts the next
site at the free point, on a 20 um grid and 15 um clear of the macros, that
brings the most uncovered bins within reach of it. It stops when no bin lies
beyond 170 um. The clusters therefore follow the logic over both legs of the
L, into the SRAM channels and along the edges where the port cells sit, and
leave the empty parts of the north arm bare.

The script measures straight (Manhattan) distance, and the spare check holds
the final layout to the reach as wire: a path that crosses an SRAM north to
south is taken round the nearer end of the macro, because the macros block
Metal2 to Metal4 and a crossing needs a vertical layer
(``flow/spare_distance.tcl``).

On the grade's placement this gives 68 clusters (record *Release 3.1*). The
spare check holds the layout to the counts below, so a change that moves the
placement changes them, and the table and the check are then changed
together.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Clusters, each with the whole gate mix
     - 68
   * - Gates and open tie cells
     - 952
   * - Tie-off cells
     - 318
   * - Spare flops (``clk_core``, ``hclk``, ``clk_smp_a``, ``clk_smp_b``)
     - 88, 20, 10, 10 (in 44, 10, 5 and 5 clusters)
   * - Spare cells in all
     - 1,398, 3.9% of the 35,964 logic cells at global placement
   * - Spare area
     - 19,813 um2, 3.0% of the logic area and 0.64% of the L

Every logic cell has at least one complete cluster within reach and 2.3 on
average (spare check), so a fix of a field of several bits takes gates from
the neighbouring clusters. Where only one cluster is in reach, a field takes
at most one mux and one XOR there.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a spare sits on a tie-off cell of its own cluster, so that a
fix cuts one logical connection to free it. The flops' resets are tied high,
and every other input is tied low. A tie-off cell holds at most eight pins,
because the library's default fanout limit of 8 applies to tie outputs too.
Every output stays open. The gates and tie cells are ``dont_touch``, so that
repair neither sizes nor removes them, and the flops are left free, because
the tree builder cannot hang a ``dont_touch`` flop on a tree. A fix routes
every net that it touches again, the tie-off net that loses a pin included,
so that no pin beyond the cut is left floating by the route's topology.

Names
~~~~~

Every spare cell is named ``spare_cNNN_TYPE_K``, with the cluster's
three-digit number, the type of the table above (a flop's type with its
domain, ``flop_core_0``) and an index. Tie-off nets are
``spare_cNNN_tieoff_lo_K_net`` and ``spare_cNNN_tieoff_hi_K_net``. A query
for ``spare_*`` finds every one, and ``spare_c017_*`` finds one cluster.

The spares are not in the RTL. Equivalence sees no path from them to a port
or a register and proves the placed and final netlists against the RTL as
before. Scan leaves them off the chains, and the scan check and the chain
trace of the scan shift simulation count them apart. The power grid feeds
them from the rails like every other cell. The trees take the spare flops as
sinks and nothing else.

Clock trees with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares change the placement, and the tree builder answers with a
different tree, so the tree script of 3.0 was made to measure what it used to
estimate. Each ring macro's feed is chosen with the feed buffer in place, and
the lead is then trimmed by the feed buffer's drive (8, 4 or 2) to the
smallest lead of 0.40 ns or more whose edge keeps 110 ps. A moved
pending-model or tick gate keeps its new net only if every clock pin on that
net keeps 110 ps, and every clock buffer whose net has a slower edge is sized
up. On the final layout of 3.1 the leads are 0.402 to 0.459 ns, so the
plan's lead of 0.40 ns is met.

The plan's spread of 0.47 ns is not met. ``clk_core`` reaches its sinks from
2.200 to 2.763 ns at the slow corner, 0.563 ns with the macros counted,
within the 0.6 ns limit (record *Release 3.1*). The spread is the largest
lead plus the distance of that macro's read registers from the latest
register. The two bank-0 macros keep leads of 0.455 and 0.459 ns, because
neither the next later net above them nor a smaller feed keeps 0.40 ns with
a 110 ps edge, and their read registers sit about 0.1 ns before the latest
register at the slow corner's wires. A lead trimmed to 0.40 ns would still
leave about 0.50 ns. Seven of the 15 pending-model and tick gates moved, and
the others found no later net within 200 um on which every pin kept 110 ps.
Setup keeps +0.37 ns at the flow's final report with them in their groups.

Leakage and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The spare cells leak about 0.24 uW at the typical corner (the library's
leakage of 68 gate sets, 128 flops and 318 tie-off cells). The spare flops
draw clock power at their domain's rate, estimated at 4 to 6 uW each on
``clk_core`` from the flop's clock-pin energy and its share of the leaves,
about 0.6 mW in all, which leaves the 58.9 mW goal about 1.5 mW above release
3.0's 56.82 mW. The placed utilization on the L grows from 52.5% to 53.1%,
within the floorplan check's 52 +/- 3%, and the die is release 2.1's.

Release 3.2: the SHORT interrupt
--------------------------------

Release 3.2 adds ``IRQ_STATUS.SHORT`` and its enable (*Traunsee-COR
interface*, section *Interrupts*) as a metal-only change on release 3.1's
final database. The front-end masks of 3.1 stay, so the new logic is built
from 3.1's spare cells, joined by new wires and vias. No cell is added,
moved, resized or removed, and no diode or fill changes. The RTL change
(``eco/rtl.patch``) widens ``irq_status`` and ``irq_enable`` of
``cor_ahb_slave`` to 6 bits, with ``short_event`` as bit 5. Everything else
is 3.1's.

The netlist change
~~~~~~~~~~~~~~~~~~

Bit 4 of both registers is already built, so bit 5 copies its structure.
``flow/eco_short_irq.tcl`` finds every net below through bit 4's cells, by
query, and stops if one of them is not shaped as expected.

.. list-table::
   :header-rows: 1

   * - Net joined
     - Found as
     - Meaning
   * - ``write_status``
     - the other input of the NAND2 that clears bit 4 with ``hwdata[4]``
     - write of ``IRQ_STATUS`` in its data phase
   * - ``write_enable``
     - the term paired with ``hwdata[4]`` in bit 4's enable AOI22
     - write of ``IRQ_ENABLE`` in its data phase
   * - ``select_status``, ``select_enable``
     - the terms paired with bit 4's next values in the read AND terms
     - address phase index 4 and 5 of the register page
   * - ``read_old``
     - the B1 input of the A21OI in front of ``read_data[5]``, where bit 4's
       register terms enter bit 4's twin cell
     - the OR of bit 5's register read terms
   * - ``irq_old``
     - the input of the ``irq`` output buffer
     - the OR of bits 0 to 4
   * - ``event_n``
     - the XNOR of ``count_last[1]`` and its synchronizer
     - ``short_event``, active low
   * - ``data_bit5``
     - the output of the ``hwdata[5]`` input buffer
     - write data
   * - ``register_reset``
     - a leaf of the buffer tree of ``irq_status[4]``'s reset, with room for
       two pins (see *Reset, scan and clock*)
     - the register file's reset from ``por_n``

Two nets are opened: ``read_old`` leaves the A21OI's B1 pin, and ``irq_old``
leaves the output buffer, and the new logic takes both places.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``IRQ_STATUS[5]`` next: ``(status AND NOT (write_status AND hwdata[5])) OR event``
     - NAND2 (clear), NAND2 (hold), NAND2 with ``event_n`` (next), flop
   * - ``IRQ_ENABLE[5]`` next: ``write_enable ? hwdata[5] : enable``
     - MUX2, flop
   * - read data bit 5: ``read_old OR (select_status AND status next) OR
       (select_enable AND enable next)``
     - A21OI, NAND2, NAND2
   * - ``irq``: ``irq_old OR (status AND enable)``
     - A21OI, inverter

The read takes the next values, as bit 4 does, so a read returns the value
after the updates of its own edge.

Spares used
~~~~~~~~~~~

The clusters whose spares are all unused are the candidates. The script
takes each cell from them where its wire to the points that it joins is
shortest (``flow/spare_distance.tcl``, Manhattan or round an SRAM), the
flops first from the centre of the 13 joined cells at (1001, 217) um, then
each gate from the cells and nets that it joins. Where a cluster has no NAND2
left, its O21AI serves as one, with ``A2`` left on its tie-low net, so that
``Y = NAND(A1, B1)``.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Used as
   * - ``spare_c021_flop_hclk_1``
     - ``sg13g2_sdfrbpq_1``
     - ``IRQ_STATUS[5]``
   * - ``spare_c021_flop_hclk_0``
     - ``sg13g2_sdfrbpq_1``
     - ``IRQ_ENABLE[5]``
   * - ``spare_c053_nand2_1``
     - ``sg13g2_nand2_1``
     - status clear
   * - ``spare_c053_nand2_0``
     - ``sg13g2_nand2_1``
     - status hold
   * - ``spare_c053_oai21_0``
     - ``sg13g2_o21ai_1`` as a NAND2
     - status next
   * - ``spare_c021_mux2_0``
     - ``sg13g2_mux2_1``
     - enable next
   * - ``spare_c021_aoi21_0``
     - ``sg13g2_a21oi_1``
     - read, enable term
   * - ``spare_c021_nand2_0``
     - ``sg13g2_nand2_1``
     - read, status term
   * - ``spare_c021_nand2_1``
     - ``sg13g2_nand2_1``
     - read, merge
   * - ``spare_c053_aoi21_0``
     - ``sg13g2_a21oi_1``
     - ``irq`` term
   * - ``spare_c053_inv_1``
     - ``sg13g2_inv_1``
     - ``irq``

Eleven spares of clusters ``c021`` (133 um from the centre) and ``c053``
(165 um) are used. Their inputs leave the tie-off nets
``spare_c021_tieoff_lo_0`` to ``_3``, ``spare_c021_tieoff_hi_0``,
``spare_c053_tieoff_lo_0`` to ``_2``. Each tie cell keeps the pins that stay
tied, and ``spare_c021_tieoff_hi_0``, whose two pins were the flops' resets,
is left with an open output. The used gates lose ``dont_touch``. Both
clusters are then no longer complete, and the spare check counts the reach
of the other 66.

Reset, scan and clock
~~~~~~~~~~~~~~~~~~~~~

Both flops take the register file's reset, which comes from ``por_n``
through the ``hclk`` synchronizer and is held inactive by ``test_mode``. The
net of ``irq_status[4]`` has 8 loads, the fanout limit, so the script walks
that net's buffer tree from its root and takes the leaf with 6 loads or
fewer that lies nearest both flops (``net7339``, 3 loads, on this layout).
It stops on any join that takes a net over 8 loads. The flops' clock pins
stay on the ``hclk`` leaves that 3.1 built for them, so no tree changes.

The two flops stay off the scan chains, with ``SCD`` and ``SCE`` tied low as
before. Joining chain 5 would take four edits in the metal (open the chain
between two flops, join the first new flop's ``SCD``, chain the second, and
close the chain, with both ``SCE`` on the ``scan_en`` tree), would change the
chain's length that the scan test expects, and would add shift paths whose
hold at the fast corner only spare buffers could mend. Two functional flops
and their nine gates are then not reached by scan. In shift mode they
capture functional data, which no chain reads. They are tested by the bench
and by the equivalence proof.

Timing
~~~~~~

Every new path is on ``hclk`` (20 ns, 0.6 ns setup uncertainty), and the
AHB ports have 9.0 ns of input and 8.0 ns of output delay from the mean
clock arrival. The longest new wires are the status and enable outputs
(150 and 145 um) and the status next value (172 um). The existing read paths
into ``read_data[5]`` gain the A21OI and a NAND2 behind ``read_old``, and
``irq`` gains the A21OI and the inverter. ``make eco-paths`` reports the
worst path of each group at both corners in ``func`` mode on release 3.1 and
3.2 (``flow/report_eco_paths.tcl``, with the kit's nominal extraction spread
to each corner).

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow, 3.1 / 3.2 (ns)
     - Hold, fast, 3.1 / 3.2 (ns)
   * - into ``read_data[5]``
     - 5.330 / 5.243
     - 0.260 / 0.259
   * - ``irq`` output
     - 9.657 / 9.522
     - 0.304 / 0.268
   * - ``hrdata`` outputs
     - 3.885 / 3.882
     - 0.240 / 0.241
   * - through the status logic
     - 8.263
     - 0.249
   * - through the enable logic
     - 8.495
     - 0.164

The ``hrdata`` paths do not change, because ``read_data[5]`` and the output
mux stay as they are, and their figures move by the router's new neighbours
alone. The shortest hold is from ``hwdata[5]`` through the MUX2 into
``IRQ_ENABLE[5]``. The sign-off run of 3.2 times every path at both corners
in both modes.

Routing and antennas
~~~~~~~~~~~~~~~~~~~~

The script records 3.1's routing (``global_route -start_incremental``),
makes the joins, destroys the wires of every touched net (28, the tie-off
nets and the nets that gained or lost a pin included), closes the
incremental route and routes in detail. Antennas are cured by metal bridges
alone (``detailed_route -bridge_antennas``, then ``repair_antennas
-jumper_only`` if any is left), and the run stops if a violation remains or
if any cell was added, moved or resized. The database is written as
``6_1_fill.odb`` of the flow variant ``eco_3_2``, and the final report (with
no repair hook) and the GDS follow.

Sign-off of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/traunsee_cor_3_2.toml`` signs 3.2 off with the locked limits, the
patched copy as its design at 6.25 ns, 3.1's goals (``period_ns`` of 6.25
and ``power_mw`` of 58.9) and a ``[frozen]`` table against 3.1's final DEF
that keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
``outline``. It needs no ``except``, because no cell changes. Its
equivalence checks compare the final netlist with the synthesized patched
copy and with the patched RTL, and the lockstep against release 2.1 runs
with its one written mask. The script, the configuration and the patch stay
in the tree but outside the build, and ``make release-3.2`` builds 3.1 and
3.2 from commit ``60ed00a``, where they ran, with both final DEFs checked.

Release 3.3: a new layout
-------------------------

Release 3.3 is release 3.1's RTL with the changes of release 3.2
(``eco/rtl.patch``) and of release 3.3 (``eco/rtl_3_3.patch``), placed and
routed afresh. Its three changes of function are described above: the move of
the record start at a discarding tick and the time base's own enable bit
(section *Lanes*), and the ``STATUS`` read of the loss flags after the edge,
as ``IRQ_STATUS`` reads the loss event (section *Clock loss, clock stop and the
host*). The record-start moves compare the starts of all lanes, which takes
about 1,100 cells, more than the spare clusters of release 3.2 hold, so the
block is laid out again. It keeps release 3.2's outline, pins and pin order,
which the sign-off configuration holds against 3.2's DEF (``[frozen]``).

The starts that a move changes, ``record_start`` of each lane and
``current_start`` of the dump, load through an enable on the lane clock and
on ``clk_core``. Behind a clock gate their enables would be late: a gate is
clocked about 2 ns ahead of its registers, and the compare of the starts
takes most of that.

The flow is release 3.1's with two settings of its own, both in the
Makefile's ``MAKE_3_3``:

* The tree builder places a clock buffer every 300 um (``CTS_BUF_DISTANCE``)
  in place of 150 um. At 150 um this placement got trees 13 to 18 buffers
  deep, with chains of buffers a few um apart on the trunks, so that ``hclk``
  reached its registers 0.05 ns past the 2.7 ns limit and the workload drew
  61.0 mW. At 300 um the trees are 5 to 8 buffers deep.
* The spare clusters cover the free core as well as the logic
  (``SPARE_COVER_CORE``), with sites 50 um inside the 200 um reach and spare
  flops 35 um inside (``SPARE_SITE_REACH``, ``SPARE_REGISTER_MARGIN``). With
  3.1's rules a slew buffer that repair put on a long net in the empty
  northwest ended 233.3 um from its nearest cluster. The read-data registers
  that the tree step moves beside their SRAM pins come close to the flop
  reach: the farthest lies 199.0 um from a spare flop of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 3.1 and 3.2
     - Release 3.3
   * - Cells after synthesis
     - 30,012
     - 31,089
   * - Clock gates
     - 83
     - 80
   * - Spare clusters, spare flops (``clk_core``, ``hclk``, ``clk_smp_a``, ``clk_smp_b``)
     - 68; 88, 20, 10, 10
     - 110; 120, 14, 10, 14
   * - Spare area
     - 19,813 um2, 3.0% of the logic area
     - 28,628 um2, 4.29% of the logic area
   * - Farthest logic cell from a complete cluster, register from a spare flop
       of its clock (wire)
     - 186.4 um, 191.0 um
     - 161.9 um, 199.0 um

The new flops of release 3.3 and those of release 3.2's ``SHORT`` interrupt
are on the scan chains, which the new layout stitches by location like every
other register.

Release 3.4: a new layout
-------------------------

Release 3.4 is release 3.3 with one more change of the RTL
(``eco/rtl_3_4.patch``), placed and routed afresh. A lane that starts the
next integration with its start moved past a discarded short integration
reports the move one cycle later (``next_moved``), and the status-only records
that wait at its position (``moved_from``) move with it (section *Lanes*). The
compare adds three flops and about 300 cells. The block keeps release 3.3's
outline, pins and pin order, which the sign-off configuration holds against
3.3's DEF (``[frozen]``).

The flow and its settings are release 3.3's (``MAKE_3_4``). The spare clusters
follow 3.3's rules, and on this placement they come to 105 clusters and other
counts of spare flops, which ``SPARES_3_4`` gives to the spare check.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 3.3
     - Release 3.4
   * - Cells after synthesis
     - 31,089
     - 31,406
   * - Spare clusters, spare flops (``clk_core``, ``hclk``, ``clk_smp_a``, ``clk_smp_b``)
     - 110; 120, 14, 10, 14
     - 105; 116, 22, 12, 16
   * - Spare area
     - 28,628 um2, 4.29% of the logic area
     - 28,359 um2, 4.23% of the logic area
   * - Farthest logic cell from a complete cluster, register from a spare flop
       of its clock (wire)
     - 161.9 um, 199.0 um
     - 180.3 um, 171.0 um
