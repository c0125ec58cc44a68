Passing sign-off run
====================

After the fixes of the layout checks record, ``make final layout-checks
scan-sim xprop-sim`` rebuilt the block on commit ``71e003a`` and every own
check passed. ``signoff run -j 12 signoff/traunsee_cor.toml --record --out
build/signoff/full`` then took 10 minutes 52 seconds and wrote
``runs/signoff.csv``:

::

   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed, 547 s
   PASS  drc          3 of 3 items passed, 629 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 631 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS traunsee_cor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``52f20ce``)
     - This run (``71e003a``)
   * - Setup slack, slow, func / shift (ns)
     - +0.986 / +1.599
     - +0.937 / +1.975
   * - Hold slack, fast, func / shift (ns)
     - +0.029 / +0.098
     - +0.049 / +0.102
   * - clk_core latency, register skew (ns)
     - 2.855, 0.216
     - 2.874, 0.160
   * - Clock-pin slew at typical (ps)
     - 81
     - 77
   * - Cell area, placed cells
     - 725,718 um2, 43,152
     - 730,396 um2, 43,381
   * - Mutants, all / control
     - 83.3% / 75%
     - 86.7% / 75%
   * - Power (typical, workload run), static drop
     - 63.3 mW, 0.10%
     - 63.9 mW, 0.10%
   * - Verdict
     - FAIL (mutants, record)
     - PASS

The rtl check proved every compare point but 15 of 20,804, which rest on
20,000 random cycles (the rotator's products in the lane correlators). Left
out of this run, as in the first: the kit's extra DRC rules and density, and
the inside of the SRAMs.
