Mutant survivors
================

The whole sign-off run (``signoff run signoff/traunsee_cor.toml``) left nine
survivors in its two draws. Each was read against the specification and the
RTL. Where a port can show the change, a check was added to an existing bench
run, so the list of twelve runs is unchanged. Where none can, the reason is
given below.

The lane quiet flag stuck at 1 (105) lets ``core_stop_ack`` rise while lane 1
still has ring reads in flight. Those reads have already reached the macro
when the acknowledge rises, and they land after the clock runs again, when the
lane is ended by ``STOP`` anyway. The change therefore shows only as an early
acknowledge. The specification now states that no ring read is in flight and
no dump word is half written while ``core_stop_ack`` is high, and that the
acknowledge comes no sooner than 4 core cycles after the request while a lane
steps. The ``stops`` run now stops four times while lane 1 steps alone, each
time away from its integration ends and from ticks, and fails an acknowledge
under 4 cycles:

::

   FIGURE stop_ack_cycles 5          the lowest of the four stops without the mutant (8, 5, 7, 7)
   BENCH FAIL: core_stop_ack after 3 cycles while lane 1 steps, before its reads in flight have landed

The same run also stops in the middle of a dump and arms lane 2 while
``clk_core`` is stopped, and then checks ``ARMED`` through the stop, the records
that the stop cut and the next pass. A temporary monitor of the dump state,
which was not kept, showed the request arriving at word 14 of lane 1's record.

The round-robin bound is now stated: with ``N`` lanes requesting one bank, a
lane waits at most ``N - 1`` grants of that bank after its request is
registered. It does not catch 92 (the pointer updated only while the bank is
idle) or 9 (the order comparison inverted). A lane that has been granted asks
for its next word in the next bank, and it can be back at the same bank only 3
cycles later, so with three lanes any arbiter that grants in every cycle meets
the bound. A monitor bound to the arbiter module in a scratch build, with each
mutant applied to a copy of the RTL (so to both antennas), measured these
longest waits over the ``workload``, ``limits`` and ``epochs`` runs. Both
antennas gave the same figures.

============== ==========================================
Arbiter        Longest wait of lanes 0, 1 and 2, in grants
============== ==========================================
As designed    2, 2, 2
Mutant 92      2, 0, 1
Mutant 9       2, 1, 2
============== ==========================================

Only the order of the grants differs, which moves a word by a cycle. The bench
prints no figure for it, because the sign-off command runs the bench on flat
netlists for the mutants and at gate level, where the arbiter's signals do not
exist, and because the bench must not reach inside the design. The arbiter's
own unit bench (``tests/arbiter``, record *Bank arbiter unit test*) checks the
exact round-robin order and the wait bound at 3, 4 and 5 lanes under full
contention, and fails on both mutants. The sign-off command's draw does not
count it, since it runs only the top-level bench.

For the read window (28, a distance bit of lane 1's B fetch stuck at 0) the
``limits`` run now takes the reference tick while A waits for its first valid
cycle after a capture restart, and lets A store 20 us later. B is then 640
words past its reference stamp, so lane 1 at -1,920 samples reads B about
1,130 words behind its writer and must overrun, while lanes 0 and 2 correlate.
It does, and a bad input (lane 1 at -200 samples) fails the check. The mutant
survives it, because it changes the verdict only for reads at distances 1,016
to 1,023, where the word is still whole, and holds a lane back by at most 9
words at distances 512 to 520. A check that demands an overrun inside that
band of 8 words would need the time of the read to within a word, and the
specification does not fix it. In the RTL a lane takes a new model only after
the dump has taken its record, and it reads B up to four words ahead of its
steps, which together move the read by several words against the earliest
time that the window allows (read from the RTL, not measured). No legal model
step can reach the band either, since "Traunsee-COR design plan" (section "Ring
buffer and read window") bounds ``|K|`` so that every step stays inside the
ring, and round-robin bounds a contention stall to 2 cycles.

The gap count bit (30) inverts the lower seven bits of the core's copy of A's
gap count below 128 gaps. Every increment is still a change, so ``GAP`` is set
exactly as before. The ``ticks`` run now adds a burst of 140 gaps and checks
``GAP`` on the records around it, which passes with and without the mutant. A
bad input (the checker not told of the burst) fails. The restart count bit
(95) still changes at every restart, because an increment always flips bit 0,
so every restart is still an event. Neither count can be read back over AHB,
because the register map has no register for them.

The sample clock inverted at one SRAM's write port (12) writes the same
registered word half a sample cycle later. A lane reads a word only once the
writer is more than 8 words past it, so no read reaches a word that recent. A
word whose falling edge never comes (the clock stops high and the capture
reset clears the write enable before it) is already counted in the word count
when the core takes the capture start at the restart, so it counts as
overwritten. No port can show this mutant.

==================== =================== ====================
Draw                 Whole sign-off run  After the new tests
==================== =================== ====================
All modules          26 of 30            26 of 30
Control              15 of 20            16 of 20
==================== =================== ====================

The figures after the new tests are from ``signoff run
signoff/traunsee_cor.toml --only design,bench,mutants -j 4`` on the working
tree over commit ``df9f480``. The all-module draw is unchanged, and only the
quiet flag (105) moved, caught by the ``stops`` run. Eight survivors are left:
the round-robin order (92, 9), the read window's distance bit (28), the gap and
restart count bits (30, 95) and the SRAM write clock (12) for the reasons
above, and two that the record "Mutants" explains. The dump's open condition
stuck at 1 as the clear of its written mask (91) is cleared again before the
mask is read, and a lane's "ending data" term true outside its ending states
(96) only differs before a lane has ever ended. The bench's twelve runs took
7.9 s together in that run, and its figures were ``lane_msps`` 132.33,
``loss_flag_cycles`` at most 17, ``stop_ack_cycles`` at most 7 and
``ahb_stopped_cycles`` at most 3.

Gate-level simulation and coverage were not run with the new checks, so their
effect on run time at gate level and on coverage is not known.
