Equivalence of every compare point
==================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. On the layouts of commits ``71e003a`` and ``c4e7561`` it left 15 of
20,804 points (bits 4 to 6 of the rotator's products, ``rotated_re_2`` and
``rotated_im_2`` in each lane) to its 64 random runs of 20,000 cycles, which it
passes with a note. Its ``equiv`` check against the synthesized netlist proves
every point.

The project's own ``make equivalence`` (placed netlist) and
``make equivalence-final`` (final netlist) run the equivalence checker with the
registers free, so that the rotator's products are covered by a proof of every
output and SRAM pin rather than compared register by register. Its verdict
is now read back by ``tools/equivalence_report.py``, which prints the compare
points proved and undecided and fails unless every point is proved. On the
final netlist of commit ``c4e7561``::

   equivalence: verdict EQUIVALENT, exit code 0
   equivalence: 3125 of 3125 compare points proved, 0 undecided, 0 differences
   equivalence: 36 outputs and 3080 SRAM pins compared, registers [5935, 5899]
   equivalence: assumes inputs held at constants: scan_en=0
   equivalence: PASS

No point stayed undecided, so no hint or cut point was needed and nothing is
pending. The proof holds under its stated assumptions: ``scan_en`` at 0, the
reference starting in whatever state serves, glitches on clocks and resets not
looked for, and the SRAMs compared at their pins.

Seen to fail, in a scratch folder:

================================================ ===================================================
Bad input                                        Result
================================================ ===================================================
one ``sg13g2_xor2_1`` of lane 2's correlator     verdict INCONCLUSIVE (exit 2), no relation found
changed to ``sg13g2_and2_1`` in the netlist      between the registers; ``make`` failed
the same gate changed to a cell without its pin  verdict REJECTED (exit 3); ``make`` failed
a report with 15 of 3,125 points undecided       FAIL 15 undecided
a missing report, and one without counts         FAIL cannot read, FAIL no comparison section
================================================ ===================================================

Note that the planted gate fault ended without a counterexample: the checker
gives up on relating the registers and reports no proof, which fails the
target as it must, but does not point at the gate.
