Traunsee-COR interface
======================

Traunsee-COR correlates the sample streams of antennas A and B in ``NUM_LANES``
target lanes (3 in this build, chosen as the count nearest the planned 31,000 cells) and hands the lag sums to the host through two
dump buffers on the AHB-Lite bus. This page gives every port, register, data
format and rule that you need to drive the block or to verify it. The plan
(``plan.rst``) explains how the block is built.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 160 MHz (6.25 ns). Can be stopped by the power controller after
       ``core_stop_ack``.
   * - ``por_n``
     - in
     - async
     - Power-on reset, active low, asserted asynchronously.
   * - ``core_epoch``
     - in
     - ``clk_core``
     - Epoch tick. A rising edge, sampled on ``clk_core``, is one tick.
   * - ``core_stop_req``
     - in
     - ``clk_core``
     - Clock-stop request, a level.
   * - ``core_stop_ack``
     - out
     - ``clk_core``
     - Clock-stop acknowledge, a level.
   * - ``test_mode``
     - in
     - static
     - 1 in scan test. Holds every reset inactive, enables every clock gate
       and holds the SRAM enables low.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - chain clock
     - Scan shift enable and the eight chains (see the plan).
   * - ``clk_smp_a``, ``clk_smp_b``
     - in
     - 
     - Sample clocks forwarded by the digitizers, 64 MHz, unrelated to each
       other and to every other clock. Either can stop at any time.
   * - ``smp_a_data[15:0]``, ``smp_a_valid``
     - in
     - ``clk_smp_a``
     - Two complex samples per cycle and their valid flag.
   * - ``smp_b_data[15:0]``, ``smp_b_valid``
     - in
     - ``clk_smp_b``
     - The same for antenna B.
   * - ``hclk``
     - in
     - 
     - Fabric clock, 50 MHz. Never stops.
   * - ``hsel`` ... ``hrdata``
     - 
     - ``hclk``
     - AHB-Lite slave, 32 bits, 13-bit byte address.
   * - ``irq``
     - out
     - ``hclk``
     - Interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)``, active high.

Samples
-------

Each ``clk_smp`` cycle carries two complex samples. Sample 0 is the earlier one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - sample 0, in-phase (I), two's complement
   * - ``[7:4]``
     - sample 0, quadrature (Q)
   * - ``[11:8]``
     - sample 1, I
   * - ``[15:12]``
     - sample 1, Q

After its reset ends, a capture unit starts at the first cycle with ``valid``
high. From then on every cycle is stored, whatever ``valid`` says, so that the
sample index keeps counting time. A cycle with ``valid`` low is stored as two
samples of value 0 (I = Q = 0) and increments the antenna's gap count.

Two cycles form one 32-bit word, the first cycle in bits ``[15:0]``. Sample
``k`` of word ``w`` (``k`` = 0 to 3) has the sample index ``s = 4w + k`` and sits
in bits ``[8k+7:8k]``. Word ``w`` is written to bank ``w mod 4``, row
``(w / 4) mod 256``. The word count ``W`` (16 bits) is the number of words
written since ``por_n``. It is not cleared by any other reset, so the ring
keeps its time base across a capture restart. Sample indices are 18 bits wide
and wrap with the word count.

Ring read window
----------------

A lane may read word ``r`` of an antenna only while
``GUARD < d < 1024 - GUARD``, with ``d = (W - r) mod 65536`` computed from the
core's view of ``W`` and ``GUARD = 8`` words. With ``d <= GUARD`` or
``d >= 32768`` the lane is ahead of the writer and waits. With
``1024 - GUARD <= d < 32768`` the word may already be overwritten, and the
lane ends its integration with the ``OVERRUN`` flag.

A word written before the antenna's latest capture start, or before the
core's latest reset, is from another pass (or from before power-on) and counts
as overwritten in the same way. After a core reset the core takes its first
view of ``W`` 16 core cycles after the reset ends, or, when a clock stop or a
capture reset freezes the view then (see below), as soon as the freeze ends.
Words written before that first view also count as overwritten. To avoid an
``OVERRUN`` there, issue the first tick after a capture start or a core reset
no sooner than 16 us (2,048 samples) after it, which covers the largest delay.

The core's view of ``W`` is frozen while that antenna's capture logic is in
reset, and from ``core_stop_req`` until 3 core cycles after the stop ends.

Epoch ticks and the time base
-----------------------------

Each accepted tick is stamped in both capture domains: ``T_A(e)`` and
``T_B(e)`` are the indices of the first sample of each antenna that is stored
after the tick has crossed into that domain. Stamps have a resolution of one
sample clock cycle (two samples). A tick fewer than 8,192 core cycles after the
last accepted tick is ignored, and so is a tick during a clock stop or within
16 cycles of a core reset. These 16 cycles count from the end of the reset,
the third ``clk_core`` edge after ``por_n`` rises or ``SOFT_RESET_CORE``
clears. A core reset also clears the spacing, so the first tick after it is
accepted whatever came before. While a tick's stamps are in flight (at most 16 core
cycles), every lane holds. A tick during a capture reset is accepted, but its
stamp can only be taken after the restart, which discards every model armed
during the reset. A lane that holds a model armed during a capture reset may
start at a tick during that reset and end with ``CLOCK`` at the restart, or
stay idle.

The first accepted tick after ``LANE_ENABLE`` changes from 0 to a non-zero
value, after every capture restart of either antenna and after every clock stop
sets the reference: ``BASE = T_B(e) - T_A(e)`` (mod 2^18). Later ticks do not
change ``BASE``. A write that replaces one set of enabled lanes by another keeps
``BASE``.
All lane positions are in antenna A's sample time.

Lane operation
--------------

A lane is disabled, idle or active. Setting its bit in ``CTRL.LANE_ENABLE``
makes it idle. An idle lane becomes active at the first accepted tick ``e`` at
which it holds a pending model (see Models below), starting at A index
``n = T_A(e)``. Whether an idle lane starts at an accepted tick is decided when
that tick's stamps are back, up to 16 core cycles after it: the lane starts if
it is then enabled.

An active lane takes one step per A sample, in order, as fast as the ring
allows (at most one step per core cycle). A lane behind its writer on one
antenna is granted after the lanes that wait at that writer. With two or more
lanes there it gets little more than one word of that antenna for each word
written, so with ``K`` constant it steps at little more than the input rate
and can stay behind for milliseconds. A start with ``K < 0``, a model switch
that lowers ``K`` and a wrap of ``D`` from +1,920 to -1,920 samples leave a lane
behind on B. While such a lane's ``K`` rises at ``r = DELAY_RATE / 2^32``, it
steps at about 128 / (1 + r) Msample/s, and its A stream falls one sample
further behind for each sample that ``K`` rises. It ends with ``OVERRUN`` once
A is 4,064 samples behind, which a positive rate above about 0.007 (3e7) can
bring about. That figure was measured with ``INTEG_LEN`` up to 16,384, and a
longer integration gives a lower one. A negative rate leaves B at most 3,880
samples behind and keeps the lane inside the ring. At step ``i`` of a model
it reads A sample ``n`` and B sample ``m = n + BASE + K``, where ``K`` is the
integer delay below. Each step:

#. ``D`` is the 45-bit delay (13 integer and 32 fraction bits of a sample),
   loaded as ``DELAY * 2^13`` and advanced by ``DELAY_RATE`` (sign-extended)
   after every step. ``K = D >>> 32``, limited to -1,920 to +1,920. A step
   that clips ``K`` sets the ``CLAMPED`` flag.
#. ``P`` is the 32-bit phase in turns, loaded from ``PHASE`` and advanced by
   ``PHASE_RATE`` after every step (mod 2^32). ``t = P[31:27]``.
#. B is rotated by ``-2*pi*t/32``:
   ``Br = bI*C[t] + bQ*S[t]``, ``Bi = bQ*C[t] - bI*S[t]``.
#. Both antennas are requantized to two bits: ``q(x) = sign(x) * (|x| >= thr ? 3 : 1)``,
   with ``sign(0) = +1``, ``thr = THRESHOLD.A`` for the raw A parts and
   ``thr = THRESHOLD.B`` for ``Br`` and ``Bi``.
#. The requantized B sample is pushed into an eight-entry history ``H``
   (``H[0]`` is this step's, ``H[j]`` the one pushed ``j`` steps before).
   Entries from before the lane became active contribute zero.
#. For each lag ``j`` = 0 to 7, the product ``qA * conj(H[j])`` is added to
   the accumulators: ``RE[j] += aI*hI + aQ*hQ`` and ``IM[j] += aQ*hI - aI*hQ``.

Because ``H`` holds the samples pushed, a change of ``K`` by one makes one lag
entry repeat or skip a sample for eight steps. The reference model does the
same.

The rotation table, with ``C[t] = round(7 cos(2 pi t / 32))`` and
``S[t] = round(7 sin(2 pi t / 32))``:

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
t    0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
C    7    7    6    6    5    4    3    1    0    -1   -3   -4   -5   -6   -6   -7
S    0    1    3    4    5    6    6    7    7    7    6    6    5    4    3    1
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

For ``t`` = 16 to 31, ``C[t] = -C[t-16]`` and ``S[t] = -S[t-16]``.

Integrations
------------

Every lane uses the integration length ``N = INTEG_LEN`` (4,096 to 262,144
samples). An integration starts where a lane becomes active or where the
previous one ended. It ends after ``N`` steps, or at the A index of the next
accepted tick, whichever comes first. Every lane that is active therefore
integrates over the same A indices. An integration that a tick ends after fewer
than 1,024 steps is discarded: no record is written, and ``SHORT_COUNT``
counts it once for that tick. A discarded short integration counts as part of
the next one: a lane that an event ends inside it, before or after the lane
reaches the tick's index, gets its status-only record in the next integration's
record set, and ``SHORT_COUNT`` counts the discarded integration once. A tick
that comes after events have ended every lane discards nothing. From release 3.2 the same event also sets
``IRQ_STATUS.SHORT`` (see *Interrupts*).

A lane leaves the active state, ends its integration with a status-only record
and becomes idle on:

* an overrun of either antenna (``OVERRUN``);
* a capture reset of either antenna (``CLOCK``), which a sample clock loss
  or a capture soft reset causes; the lanes end when the capture logic is
  held, and the restart counts as a second event;
* the end of a clock stop (``STOP``);
* clearing its enable bit (``DISABLED``).

Such an event discards pending models: every lane's at a capture reset, at
the capture restart and at the end of a clock stop, idle lanes' too, and only
the ended lane's at an overrun or a disable. The lane then stays idle until a
tick at which it holds a model armed after the event. A model
armed during a clock stop is copied only once the stop has ended, so it counts
as armed after that event.

The following details hold for the flags:

* ``SWITCH`` is also set on the first integration after a lane becomes active.
* An integration whose ``N`` steps end exactly at a tick's index ends by its
  length, without ``TICK``, and a marked model loads at that index.
* An event that arrives while a ``DATA`` record waits for the dump leaves that
  record as it is; the next integration then gets the status-only record.
* A status-only record carries the flags of the events that ended it, and no
  ``GAP``, ``CLAMPED``, ``SWITCH`` or ``TICK``.
* A sample clock lost while ``clk_core`` is stopped through the handshake ends
  the lane with ``STOP`` alone, whether the sample clock returns before or
  after ``clk_core``. The loss shows in ``STATUS.LOST`` and
  ``IRQ_STATUS.LOSS``.
* For ``GAP``, a lane's integration lasts until the lane has taken its last
  step of it, and a change after that counts for the lane's next integration.
  The first integration after a lane becomes active has no integration before
  it, and a discarded short integration counts as part of the next.

Models
------

Each lane has four model registers (``DELAY``, ``DELAY_RATE``, ``PHASE``,
``PHASE_RATE``) on ``hclk``. The host writes them and writes 1 to ``ARM``. The
lane's ``ARMED`` bit then reads 1 until the core has copied the four values into
the lane's pending copy and returned. While ``ARMED`` is 1, writes to that
lane's model registers and to its ``ARM`` register get an ERROR response and
change nothing.

A model copied in core cycle ``c`` belongs to the first accepted tick after
cycle ``c``, so an arm and a tick in one cycle apply the model at the next
tick. A newer copy replaces a pending model that no tick has marked yet. A
model armed while its lane is disabled stays pending through the ticks that
pass meanwhile, and the lane starts at the first accepted tick whose stamps are
back after it is enabled. From an accepted tick until the lane has reached
that tick's A index (or left the active state), the core defers copying a
newly armed model and holds ``ARMED`` at 1. An idle lane defers it only while a tick's stamps are in
flight.

At a tick's A index an active lane with a marked pending model loads it: ``D``,
``P`` and the rates restart from the new values. At a tick without a pending
model the active model runs on unchanged.

Dump records
------------

Each integration writes one record of 22 words per lane, at word
``22 * lane`` of one dump buffer. Lanes that were not active in it (idle,
disabled, or ended by an event) get a status-only record: the header with its
flags, and 16 lag words of zero.

===== ======================================================================
Word  Contents
===== ======================================================================
0     ``[31:28]`` lane, ``[27:16]`` flags, ``[15:0]`` sequence number
1     steps in this integration
2     ``DELAY`` at the first step: ``D[44:13]``
3     ``DELAY_RATE`` in force at the first step
4     ``PHASE`` at the first step (``P``)
5     ``PHASE_RATE`` in force at the first step
6+2j  ``RE[j]``, sign-extended from 24 bits, for lag ``j`` = 0 to 7
7+2j  ``IM[j]``
===== ======================================================================

Words 1 to 21 are 0 in a status-only record, including one that an event
ended after some steps.

===== ============ ==========================================================
Bit   Flag         Meaning
===== ============ ==========================================================
16    ``DATA``     the lag words hold sums (the lane was active to the end)
17    ``OVERRUN``  the lane fell out of the ring window
18    ``CLOCK``    a capture restart of either antenna
19    ``STOP``     a clock stop
20    ``CLAMPED``  ``K`` was clipped at some step
21    ``GAP``      a synchronized gap count of either antenna changed during
                   this integration or the one before it
22    ``TICK``     the integration was ended by a tick before ``N`` steps
23    ``SWITCH``   a model was loaded at the first step
24    ``IDLE``     the lane was idle for the whole integration (a lane that
                   was not active in it gets ``DISABLED`` if it is disabled
                   when its record is written, and ``IDLE`` otherwise)
25    ``DISABLED`` the lane was disabled
===== ============ ==========================================================

The sequence number counts integrations from ``por_n`` or a core reset,
starting at 0, including dropped ones. A discarded short integration takes no
sequence number.

Dump hand-off
-------------

The core writes each integration into the buffer after the one it last wrote,
if the host has released it, otherwise into the other one, otherwise it drops
the integration (``DROP_COUNT`` counts it). After a reset the first integration
goes into buffer 0. The check is made when the first record of the integration
is about to be written, not at the previous hand-off. Each lane's record is
written when that lane finishes the integration, so the check is made when the
first lane finishes it. When the last record is written, the buffer passes to the host:
``STATUS.HOST_OWNS[b]`` and ``IRQ_STATUS.READY[b]`` are set. The host reads the
records and writes 1 to ``RELEASE[b]``, which returns the buffer to the core.
The release clears ``HOST_OWNS[b]`` on the edge that ends the data phase of the
``RELEASE`` write, so a buffer read whose address phase is sampled on that edge
gets ERROR. Both buffers belong to the core after reset.

Clock loss, restart and stop
----------------------------

A loss monitor on ``hclk`` declares a sample clock lost after 4 ``hclk``
cycles without a change of that capture unit's alive toggle. After ``por_n``
the first loss takes 8 cycles without a change, counted from the release of
the ``hclk`` reset, because the toggle starts only after the capture unit's
own reset has released on its sample clock. ``STATUS.LOST_A``
and ``IRQ_STATUS.LOSS_A`` rise on the same ``hclk`` edge, and ``irq`` with
them if enabled. The flag comes at most 24 core cycles (150 ns) after the
clock's last edge. While lost, the capture logic is held in reset. When the
toggle runs again, the loss clears and the capture unit stores again within 64
of its cycles.

On ``core_stop_req`` the lanes stop issuing reads, reads in flight land, the
dump writer pauses at a word boundary, and ``core_stop_ack`` rises within 16
core cycles. While ``core_stop_ack`` is high, no ring read is in flight and no
dump word is half written. A stepping lane registers a read at least every 5
core cycles and each read takes 5, so while a lane steps the acknowledge comes
no sooner than 4 core cycles after the request. ``clk_core`` may then stop.
After the clock runs again and the request falls, ``core_stop_ack`` falls and
the core runs again within 64 cycles, with every active lane ended by
``STOP``. A core reset clears ``core_stop_ack`` at once, also while the clock
is stopped. If the request is still high when the reset ends, the core takes
it as a new request and acknowledges it within 16 cycles of the clock
running.

With ``clk_core`` stopped every AHB access completes as usual (at most 2
``hclk`` cycles), because every register lives on ``hclk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
     - Other domains see
   * - ``por_n`` low
     - everything
     - 100 ns
     - 
   * - ``CTRL.SOFT_RESET_CORE``
     - lanes, arbiters, crossbars, time base, dump writer; on ``hclk`` the
       buffer ownership, hand-off, release and arm state
     - 4 ``hclk`` cycles
     - ``STATUS.CORE_READY`` is 0 until the core has left reset, and model,
       ``ARM`` and ``RELEASE`` writes get ERROR meanwhile. Buffer reads get
       ERROR until the next hand-off.
   * - ``CTRL.SOFT_RESET_A``, ``_B``
     - capture logic of that antenna (not its word count)
     - 4 ``hclk`` cycles
     - ``CLOCK`` on every active lane when it starts, and a second event
       when it ends
   * - sample clock loss
     - capture logic of that antenna
     - as long as the loss
     - the same, plus ``LOST`` and ``LOSS``

Each soft reset lasts while its bit is 1. Every reset asserts asynchronously
and is released through a synchronizer of its own domain. A domain whose clock
is stopped stays in reset until that clock runs.

The AHB slave at a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The slave's register file is reset by ``por_n`` alone. It is held in reset
while ``por_n`` is low and until its synchronizer releases on the second
``hclk`` rising edge after ``por_n`` rises. In this section an edge is an
``hclk`` rising edge at the pin, and ``test_mode`` is low. The slave's ends of
the core handshake (buffer ownership, hand-off, release and arm state) are
also reset by ``CTRL.SOFT_RESET_CORE``.

The slave never accepts a transfer while the logic behind it is in reset. It
answers such a transfer with ERROR, so that the master sees that it had no
effect. On every edge outside the two cycles of an ERROR response
``hreadyout`` is high and ``hresp`` is OKAY, also throughout every reset. In reset an ERROR can only come
from a master that presents a transfer, or from a response already under way
when ``por_n`` falls. A master held in reset drives IDLE, as AMBA requires
(*AMBA 3 AHB-Lite Protocol Specification*, chapter *Clocks and reset*), and so
sees ``hreadyout`` high on every edge from the second edge after power-up on,
and OKAY from the third. ``hclk`` must therefore run for at least three cycles
while ``por_n`` is low, which the minimum length of 100 ns allows.

.. list-table::
   :header-rows: 1

   * - Reset
     - A transfer presented during the reset
     - The first transfer after the reset ends
   * - ``por_n`` low, and the slave's reset until the second edge after
       ``por_n`` rises
     - ERROR, with no effect and read data 0. This holds for every transfer
       whose address phase is sampled while ``por_n`` is low, or on the first
       or second edge after it rises.
     - An address phase sampled on the third edge after ``por_n`` rises, or
       later, is served as usual. ``STATUS.CORE_READY`` is still 0, so model,
       ``ARM`` and ``RELEASE`` writes get ERROR until it reads 1, and buffer
       reads until the first hand-off.
   * - ``CTRL.SOFT_RESET_CORE``
     - Registers on ``hclk`` are served as usual. Model, ``ARM`` and
       ``RELEASE`` writes and buffer reads get ERROR, register unchanged.
     - The transfer right after the write that clears the bit is served as
       usual. Model, ``ARM`` and ``RELEASE`` writes get ERROR until
       ``STATUS.CORE_READY`` reads 1, and buffer reads until the next
       hand-off.
   * - ``CTRL.SOFT_RESET_A``, ``_B``, sample clock loss
     - Served as usual, because nothing of the slave is reset.
     - Served as usual.

A soft reset starts on the edge that ends the data phase of the write that
sets its bit. A transfer whose address phase is sampled on that edge already
gets ERROR for a model, ``ARM`` or ``RELEASE`` write, but a buffer read and
``STATUS`` still see the state from before the reset.

The edge on which the slave leaves reset depends on when ``por_n`` rises.
Inside the block ``por_n`` reaches the synchronizer within 6.25 ns (the maximum
delay set on it), and ``hclk`` reaches it 0.65 ns to 1.94 ns after the pin
(see *Traunsee-COR integration notes*, section *Clocks*). A ``por_n`` that
rises between 2 ns and 14 ns after an edge is therefore first sampled on the
next edge, and the count above holds exactly. Otherwise the slave may leave
reset one edge earlier or later, and a transfer on that edge gets ERROR or is
served, never dropped.

A response under way when ``por_n`` falls ends as it began, because the flops
that hold it have no reset. An OKAY stays OKAY, an ERROR keeps both cycles
(so ``hreadyout`` can be low for one cycle after ``por_n`` falls), and the
transfer has no effect. Read data falls to 0 as soon as the register file is
reset, so the data of a read whose data phase meets the fall of ``por_n`` is
not defined. A transfer sampled on an edge shortly after ``por_n`` falls,
before the reset has reached the slave's registers, gets OKAY instead of
ERROR and has no effect either.

AHB-Lite
--------

Only 32-bit accesses (``hsize = 2``) to word-aligned addresses are accepted.
Every OKAY access has no wait state. Bits of a write above a register's
fields are ignored, except in ``INTEG_LEN``, whose whole word is checked
against the range. A read of ``RELEASE`` returns 0. An ERROR response takes two cycles
(``hreadyout`` low with ``hresp`` high, then both high). These get ERROR: any
other size, an unmapped address, a write to a read-only register or to a dump
buffer, a read of a buffer the host does not own, and the cases named in the
register table. ``hburst`` and ``hprot`` are ignored.

Interrupts
----------

Each ``IRQ_STATUS`` bit is set by its event on an ``hclk`` edge and stays set
until the host writes 1 to it. ``irq`` is high while any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, and follows them on the same edge.

=========== ================================================================
Bit         Set by
=========== ================================================================
``LOSS_A``  a loss of ``clk_smp_a``, on the edge that sets ``STATUS.LOST_A``
``LOSS_B``  the same for ``clk_smp_b``
``READY``   the hand-off of buffer 0 or 1 to the host
``DROP``    a dropped integration, on the edge that counts it in
            ``DROP_COUNT``
``SHORT``   a discarded short integration, on the edge that counts it in
            ``SHORT_COUNT`` (release 3.2)
=========== ================================================================

Release 3.1 has no ``SHORT`` bit. Its bit 5 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` reads 0 and ignores writes, and a discarded short integration
shows only in ``SHORT_COUNT``. Release 3.2 adds the bit and changes nothing
else, ``SHORT_COUNT`` included, so firmware that never sets ``IRQ_ENABLE[5]``
sees no difference.

``por_n`` clears both registers. A core soft reset (``CTRL.SOFT_RESET_CORE``)
and a capture soft reset or clock loss leave ``SHORT`` and its enable as they
were, as for ``READY`` and ``DROP``. No reset sets ``SHORT``: the core reset
restarts both ends of the crossing that carries the event, so its end raises
no event. A short integration discarded in the last 3 ``hclk`` cycles before a
core reset starts can be lost to both ``SHORT_COUNT`` and ``SHORT``, because
its event may still be in that crossing.

Register map
------------

======== =============== ====== ==============================================
Address  Name            Access Fields
======== =============== ====== ==============================================
0x000    ``ID``          RO     ``0x54434F52``
0x004    ``CONFIG``      RO     ``[3:0]`` ``NUM_LANES``
0x008    ``CTRL``        RW     ``[4:0]`` ``LANE_ENABLE`` (bits above
                                ``NUM_LANES`` read 0), ``[8]``
                                ``SOFT_RESET_CORE``, ``[9]`` ``SOFT_RESET_A``,
                                ``[10]`` ``SOFT_RESET_B``
0x00C    ``STATUS``      RO     ``[0]`` ``LOST_A``, ``[1]`` ``LOST_B``,
                                ``[2]`` ``CORE_READY``, ``[5:4]``
                                ``HOST_OWNS``, ``[12:8]`` ``ARMED`` per lane
0x010    ``IRQ_STATUS``  W1C    ``[0]`` ``LOSS_A``, ``[1]`` ``LOSS_B``,
                                ``[3:2]`` ``READY``, ``[4]`` ``DROP``,
                                ``[5]`` ``SHORT`` (release 3.2)
0x014    ``IRQ_ENABLE``  RW     as ``IRQ_STATUS``
0x018    ``INTEG_LEN``   RW     ``[18:0]`` samples, 4,096 to 262,144; reset
                                4,096
0x01C    ``THRESHOLD``   RW     ``[3:0]`` ``A`` (reset 2), ``[14:8]`` ``B``
                                (reset 14)
0x020    ``RELEASE``     WO     ``[1:0]`` release buffer 0 or 1
0x024    ``DROP_COUNT``  RO     ``[15:0]`` dropped integrations
0x028    ``SHORT_COUNT`` RO     ``[15:0]`` discarded short integrations
0x100+   lane registers         ``0x100 + 0x20 * lane``, below
0x1000   buffer 0        RO     256 words
0x1400   buffer 1        RO     256 words
======== =============== ====== ==============================================

Lane registers, at offset from the lane's base:

====== ================ ====== =============================================
Offset Name             Access Fields
====== ================ ====== =============================================
0x00   ``DELAY``        RW     signed, 13 integer and 19 fraction bits of a
                               sample
0x04   ``DELAY_RATE``   RW     signed, 2^-32 samples per sample. At
                               6.25 ns a negative rate keeps the lane
                               inside the ring, and so does a positive
                               rate while the lane's B stream keeps up
                               with its writer. A lane behind on B can
                               end with ``OVERRUN`` at a positive rate
                               above about 3e7 (0.007), see *Lane
                               operation*
0x08   ``PHASE``        RW     turns, 2^-32
0x0C   ``PHASE_RATE``   RW     signed, 2^-32 turns per sample
0x10   ``ARM``          RW     write 1 to arm; reads ``ARMED``
====== ================ ====== =============================================

A write of ``INTEG_LEN`` outside its range, and a write of ``INTEG_LEN`` or
``THRESHOLD`` while any ``LANE_ENABLE`` bit is 1, gets ERROR. Model, arm and
release writes get ERROR while ``STATUS.CORE_READY`` is 0. A ``RELEASE`` of a
buffer that the host does not own is ignored with OKAY.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes request one bank in one cycle
     - Round-robin per bank: the lane after the one last granted by that bank
       goes first. The other waits one or more cycles. A lane is granted at most
       once per cycle and antenna, and its words return in order within 5 core
       cycles of the request without contention. With ``N`` lanes requesting
       one bank, a lane waits at most ``N - 1`` grants of that bank after its
       request is registered beside it, because each grant moves the priority
       past the lane granted.
   * - Arm and tick in one core cycle
     - The model applies at the next accepted tick.
   * - Arm between a tick and the lane reaching its index
     - The copy waits until the lane reaches the index; ``ARMED`` stays 1.
   * - Write to an armed lane's model or ``ARM``
     - ERROR, register unchanged.
   * - Host reads the buffer the core owns
     - ERROR.
   * - ``RELEASE`` in the same cycle as the hand-off of that buffer
     - The release is ignored (the host does not own it yet), and the hand-off
       takes effect.
   * - ``RELEASE`` of the other buffer during a hand-off
     - Both take effect.
   * - Core soft reset during a hand-off
     - Both buffers return to the core, ``HOST_OWNS`` and ``ARMED`` clear;
       ``READY`` stays as it was.
   * - Access on the first or second ``hclk`` edge after ``por_n`` rises
     - ERROR with no effect, as in *The AHB slave at a reset*. An access on
       the third edge or later is served.
   * - Access in the first cycle after a soft reset bit clears
     - Served normally, for the core reset as in *The AHB slave at a reset*.
   * - A write of 1 to an ``IRQ_STATUS`` bit and a new event of that bit in
       one cycle
     - The event wins: the bit stays set. This holds for ``SHORT`` too.
   * - A discarded short integration and a dropped integration in one cycle
     - Both ``SHORT`` and ``DROP`` are set, and each count moves by 1.
   * - A write of ``IRQ_ENABLE`` that sets bit 5 while ``SHORT`` is set
     - ``irq`` rises on the edge that ends the write's data phase.
   * - A write of 1 to ``SHORT`` with no other bit set and enabled
     - ``irq`` falls on the edge that ends the write's data phase.
   * - Read of ``IRQ_STATUS`` on the edge that sets ``SHORT``
     - The read returns the bit set, as for the other bits: a register read
       returns the value after that edge's updates.
