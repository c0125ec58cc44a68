The kit's extra DRC rules
=========================

The configuration leaves the kit's extra DRC rules out
(``decks.extra_rules = false``), as it may above 10,000 cells. To see them on
the signed-off layout of commit ``71e003a``, a copy of the configuration with
``extra_rules = true`` was run outside the repository with ``signoff run -j 8
... --only drc``. The sign-off command splits the extra rules into six parts,
each a single-threaded KLayout run over the whole die.

============ =========== ==========
Part         Runtime     Markers
============ =========== ==========
extra0       58 min      0
extra1       10 min      0
extra2       8 min       0
extra3       8 min       0
extra4       over 75 min not finished
extra5       4 min       0
============ =========== ==========

::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 3501.03 seconds

Part extra4 had not finished after 75 minutes and was stopped, so the extra
rules are checked only in part: five of six parts found no marker, and the
sixth is unchecked. The main deck, which every sign-off run takes, found no
marker. Density was not checked in either run, because the layout has fill
cells but no metal fill.
