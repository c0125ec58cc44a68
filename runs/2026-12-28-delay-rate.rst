Delay rate
==========

The delay rate at which a lane stays inside the ring was measured on the
patched RTL of release 3.3 at 6.25 ns. *Traunsee-COR interface* (lane
registers) said that every ``DELAY_RATE`` keeps a lane inside the ring at
6.25 ns, and *Traunsee-COR design plan* (section *Rates*) derived it from the
fetch rate of one word every three cycles. A lane behind its writer is limited
by its grants instead, and a lane with a positive rate can leave the ring. No
RTL, bench or layout changed.

What was run
------------

A scratch test ``rate`` in a copy of the bench, not kept in the repository,
arms the other lanes at rate 0 and the last lane with the rate under test,
starts them at one tick about 20 us after the capture start, and can switch the last
lane's model at a later tick. A probe reads the lane's clamped ``K``, its
positions, fetch distances, grants and ``overrun`` flags from inside the design
every falling ``clk_core`` edge and prints them every 10 or 50 us. The bench's
scoreboard accepts an ``OVERRUN`` of that lane and checks every ``DATA`` record
against the model. Each run lasted 300 us, or 400 us for the slow rates, with
three lanes as built and, through ``NUM_LANES``, five. All 39 runs passed the
scoreboard, and each met its expected outcome again on a second pass.

A lane held behind its writer
-----------------------------

At 6.25 ns a word is written every five core cycles, and lanes that wait at a
writer request the bank of each new word in the cycle its count arrives. A lane
behind that meets them there was granted last at that bank, so it is granted
after them, and its next request, three cycles after its grant, meets them at
the next bank. With two lanes at the B writer the lane got 32.0 B words/us and
lost two arbitration cycles per word. It caught up only while the other lanes
waited for the dump, at 2.2 Msample/s with three lanes at ``INTEG_LEN`` 4,096
and at 1.0 Msample/s with five lanes or at 16,384. While ``K`` rises such a lane
steps at about 128 / (1 + r) Msample/s and its A lag grows with ``K``. A wrap
from +1,920 to -1,920 leaves B 3,880 samples behind, after which a held lane
ends with ``OVERRUN`` of A once ``K`` is back at about +220 to +480. With one
lane at the B writer or none, the lane was not held and caught up.

Rates and outcomes
------------------

Lanes 0 and 1 sat at ``K`` = +128 and +138 (both at the B writer) unless noted.
"Inside" means inside for the length of the run. A switch started from +1,920
at rate 0.

.. list-table::
   :header-rows: 1

   * - ``DELAY_RATE`` (r)
     - ``K`` at start
     - Other lanes, clock
     - Outcome
   * - 0x7FFFFFFF (0.5)
     - +1,900
     - 
     - ``OVERRUN`` of A at K = +399 in the fourth set (DATA, DATA, OVERRUN)
   * - 0x7FFFFFFF (0.5)
     - +1,900
     - +150 and -120
     - inside, not held
   * - 0x7FFFFFFF (0.5)
     - +1,900
     - -128 and -138
     - inside, held on A only
   * - 0x7D70A3D7, 0x73C73DC9, 0x62468B62, 0x58FDE807 (0.49 to 0.35)
     - +1,900
     - 
     - ``OVERRUN`` of A at K = +398 to +476
   * - 0x7FFFFFFF (0.5)
     - -1,920
     - 
     - inside through the rise (908 words), ``OVERRUN`` of B at the wrap
   * - 0x7FFFFFFF (0.5)
     - -200, -450
     - 
     - -200 passed the wrap and ended at K = +396, -450 ended at the wrap
   * - 0x7FFFFFFF (0.5)
     - switch to -1,920, -400, -250
     - 
     - ``OVERRUN`` of A at K = +303 and +1,823, -250 inside through the rise
       (987 words) and ended at the wrap
   * - 0x0147AE14, 0x028F5C29 (0.005, 0.01)
     - switch to -1,920
     - 
     - inside, A lag -1.50 and -0.81 samples/us
   * - 0x051EB852 to 0x0CCCCCCD (0.02 to 0.05)
     - switch to -1,920
     - 
     - inside for 400 us, A lag +0.41 to +4.00 samples/us
   * - 0x1999999A, 0x33333333 (0.1, 0.2)
     - switch to -1,920
     - 
     - ``OVERRUN`` of A at K = +661 and +394
   * - 0x0147AE14, 0x028F5C29 (0.005, 0.01)
     - switch to -1,920
     - ``INTEG_LEN`` 16,384, or five lanes
     - inside, A lag -0.36 and +0.28 samples/us (16,384), -0.28 and +0.36
       (five lanes)
   * - 0x80000001, 0xB3333333, 0xCCCCCCCD, 0xFD70A3D7 (-0.5 to -0.01)
     - -1,900, +1,900, switch to +1,920
     - -128 and -138, or +128 and +138
     - inside, farthest B word 942 behind
   * - 0x7FFFFFFF (0.5)
     - +1,900
     - five lanes, +128, +138, +100, +60
     - ``OVERRUN`` of A at K = +273
   * - 0x7FFFFFFF (0.5)
     - +1,900
     - five lanes, +150, -120, +60, -40
     - inside, held for about 20 us
   * - 0x80000001 (-0.5)
     - -1,900
     - five lanes at -128 to -60
     - inside, farthest B word 946 behind
   * - 0x7FFFFFFF, 0x80000001 (0.5, -0.5)
     - +1,900, -1,900
     - 7.5 ns
     - ``OVERRUN`` of A at K = +275, and inside (948 words)

The bound for a held lane follows from its catch-up ε. It loses no A ground
while r < ε / (128 - ε), about 0.017 with three lanes at 4,096 and 0.008 with
five lanes or at 16,384, which the slow runs bracket. Every negative rate
stayed inside, at most 948 words behind on B against the limit of 1,016.

Some lines of the runs::

   RATE K -1920, behind A 1965 B 3881 samples (words  488,  968),  128.3 steps/us, A  32.1 B  32.0 words/us, B lost 640, empty A 0 B 317
   RATE K  -325, behind A 3419 B 3736 samples (words  851,  932),   85.3 steps/us, A  21.4 B  32.0 words/us, B lost 640, empty A 0 B 747
   RATE OVERRUN of A at 158.910 us, K 399, next A word 1016 and next B word 917 behind the writers
   RATE set 3: lane 0 DATA, lane 1 DATA, lane 2 OVERRUN
   RATE result: OVERRUN of B at 144.291 us, K -1920, next A word 885 and next B word 1368 behind the writers
   RATE result: farthest B word 941 behind at 165.353 us (K -1918)

Not run
-------

``INTEG_LEN`` above 16,384 was not run, and its catch-up, and so its bound, is
lower. Rates between the bound and 0.1 were followed for 400 us only, since a
whole wrap cycle takes 1 to 3 ms. Four lanes, other clock periods, other clock
phases and a negative rate after a held rise were not run either.
