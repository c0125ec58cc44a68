Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and the bench must catch 26 and 14 of them. The first CI run of the
check (``--only lock,design,bench,mutants``) caught enough over all modules
but only 11 control mutants. Each survivor was read against the
specification and given a test where its change shows at the ports:

* a tick 10 core cycles after a core reset ends must be ignored, and the next
  one accepted (the settle counter of the time base);
* an unarmed tick after a clock stop must start no lane, and a later arm must
  still clear ``ARMED`` (the tick mark and clear of the lane);
* a lane disabled and enabled again while its status record waits for the
  dump must take a model armed then (the deferral of the copy);
* a gap whose count changes after the lanes have ended an integration, but
  before its record is read, must not flag that integration;
* a lane ticked a few microseconds after a capture restart of B, at -1,920
  samples, must overrun on B words from before the restart.

The last check was added after the first whole sign-off run, in which the
draw over all modules fell to 25 of 30: the B capture's reset synchronizer
stuck inactive had been caught only by chance, while the ``limits`` run still
ticked 2 us after the capture start.

==================== ============== ====================
Draw                 First CI run   After the new tests
==================== ============== ====================
All modules          26 of 30       26 of 30
Control              11 of 20       15 of 20
==================== ============== ====================

The figures after the new tests are from ``signoff run
signoff/traunsee_cor.toml --only design,bench,mutants`` on commit ``0f30f5f``.
Nine survivors are left. The first seven change nothing that the
specification fixes at the ports:

* the round-robin order of one bank (92, 9), which moves a grant by a cycle
  without changing any word or record;
* a restart count bit stuck at 1 (95), which still changes at every restart;
* a lane's "ending data" term true outside its ending states (96), which only
  differs before a lane has ever ended;
* a lane's quiet flag stuck at 1 (105), which only makes ``core_stop_ack``
  earlier within the 16 cycles allowed;
* the dump's open condition stuck at 1 as the clear of its written mask (91),
  where the mask is cleared again before it is read;
* the sample clock inverted at one SRAM's write port (12), which writes the
  same registered word half a cycle later.

Two more are not reached by the bench: a bit of the read window's distance
stuck at 0 (28) hides an overrun only where a lane falls more than 1,016 words
behind its writer, which no run provokes (the bench's overrun comes from words
older than a capture restart), and a gap count bit stuck at 1 (30) shows only
after 128 gaps. A run that lets a lane fall out of the window behind, by a
stall longer than the ring, would answer the first.
