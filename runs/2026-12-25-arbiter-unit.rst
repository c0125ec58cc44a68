Bank arbiter unit test
======================

``tests/arbiter/run.sh`` builds one Verilator bench that holds three copies of
``cor_bank_arbiter``, with 3, 4 and 5 lanes, each beside four ``cor_sram_2p``
banks on the kit's functional SRAM model. The banks are filled through their
write ports with a word that depends on the bank and the row. A reference
model then follows every cycle at the falling clock edge and checks the
following against "Traunsee-COR interface" (section "Requests that meet"):

- The bank read port in the cycle of the choice (``bank_en`` and ``bank_row``)
  shows the lane that round-robin names, which is the first requesting lane
  after the one that the bank granted last.
- No lane waits more than ``N - 1`` grants of its bank, counted from the cycle
  after its request is registered.
- No lane is read by two banks in one cycle, ``grant`` rises for exactly the
  lanes chosen one cycle before, and at the end the requests, grants and reads
  of each lane are equal.
- The read returns the word of the granted row on ``bank_data``, with
  ``bank_valid`` and ``bank_lane``, two cycles after the choice.

The row of every request carries the lane number in its low three bits, so a
wrong choice is reported with the lane that the port shows. The model then
follows the arbiter's own choice, so that a wrong grant is reported once and
the waits of the other lanes stay true. The bench runs three kinds of traffic.
It first sends one lane alone to a bank, so that the pointer is known, and
then every lane to that bank in one cycle, for every lane and bank. Then every
lane goes back to one bank as soon as it is granted, for 300 cycles on each
bank and then on banks 0 and 1 at a request rate of 70%. Last, lanes pick
random banks at request rates of 100%, 60% and 25%.

Results
-------

The run on commit ``df9f480`` (``rtl/`` unchanged in the working tree) with
seed 1 passed. You can give another seed as the first argument of the script.
The build takes about 8 s and the simulation 0.03 s:

::

   arbiter 3 lanes: 6487 requests, 2038 granted against another request
   FIGURE lanes3_lane0_longest_wait 2 grants (limit 2)
   arbiter: 0, 0 and 0 errors with 3, 4 and 5 lanes
   ARBITER PASS

========= ======== =========================== ==============================
NUM_LANES Requests Contended grants            Longest wait of every lane
========= ======== =========================== ==============================
3         6,487    2,038                       2 grants (limit 2)
4         7,989    2,705                       3 grants (limit 3)
5         9,205    3,467                       4 grants (limit 4)
========= ======== =========================== ==============================

A contended grant is one made while another lane was requesting the same
bank. Seeds 2, 3, 4, 5, 17 and 1234 also passed with the same longest waits.

Mutants
-------

``tests/arbiter/mutants.sh`` copies the arbiter into the build folder, changes
one line of the copy with ``sed``, runs the bench on it and requires
``ARBITER FAIL``. An edit that does not change exactly one line counts as a
failure of the script. The first two mutants are the survivors 92 and 9 of
"Mutant survivors", which the full-chip bench cannot see. The other three
break the read row, the grant and the pending request, to show that the
remaining checks fail on a bad input. Every mutant was killed. The failing
lines below are the first ones of the 3-lane copy:

============== ==== ==========================================================
Mutant         Line First failing line
============== ==== ==========================================================
pointer-update 123  ``bank 0: granted lane 1 after lane 1, expected lane 2``
order-compare  69   ``bank 0: granted lane 2 after lane 0, expected lane 1``
read-row       96   ``bank 0: granted lane 0 after lane 0, expected lane 1``
extra-grant    119  ``lane 0: grant 1, expected 0``
lost-request   45   ``bank 0: bank_en 0 with 2 requests``
============== ==== ==========================================================

The pointer-update mutant inverts the condition (``bank_en``) of the pointer
update on line 124, so the pointer moves only while the bank is idle. The
order-compare mutant turns ``==`` into ``!=`` in the round-robin choice. Both
are caught by the order check, and the wait check catches them too where it
can. With the pointer-update mutant, at least one lane in every copy waited
300 grants or more. With the order-compare mutant, the waits at 3 lanes stayed
at 2, 2 and 2, within the limit, while at 4 and 5 lanes one or two lanes waited
more than 300 grants. At 3 lanes, the order check is therefore the only check that
catches the order-compare mutant. The whole script takes about 40 s, and you
can point it at another build folder with ``ARBITER_BUILD_DIR``.

Not checked
-----------

The specification gives no pointer value after reset, so the first grant of a
bank after reset may go to any requesting lane. The bench resets only once
and never asserts a request while the lane's previous request is still
pending, which the arbiter's own assertion forbids. The return of words to the
lanes within 5 core cycles belongs to the read crossbar and the lanes and is
not checked here. The two antennas are two copies of the same module and are
not simulated together. The simulation is two-state on the functional SRAM
model without its timing, so neither X values nor macro timing were checked.
The gate-level netlist was not run.
