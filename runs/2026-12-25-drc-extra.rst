The kit's extra DRC rules
=========================

The configuration leaves the kit's extra DRC rules out
(``decks.extra_rules = false``), as it may above 10,000 cells, and a release
run of this size leaves them out too. The sign-off command splits them into six
parts, each a single-threaded KLayout run over the whole die. These parts were
run apart, with the split decks word for word and the sign-off command's own
switches (``-rd run_mode=flat -rd threads=1``), on two layouts.

Signed-off layout of commit ``71e003a``
---------------------------------------

A copy of the configuration with ``extra_rules = true`` was run outside the
repository with ``signoff run -j 8 ... --only drc``. Part extra4 did not finish
in 75 minutes and was stopped. It was run again alone with the same command
line and finished after 93 minutes.

============ =========== ==========
Part         Runtime     Markers
============ =========== ==========
extra0       58 min      0
extra1       10 min      0
extra2       8 min       0
extra3       8 min       0
extra4       93 min      0
extra5       4 min       0
============ =========== ==========

Release layout
--------------

The release layout (commit ``42e323b``; its GDS compared identical with
KLayout's layout diff to the one checked here, and its DEF is the same file)
was checked part by part. Part extra4 holds the latch-up rules LU.c and LU.c1
(the extension of an abutted well or substrate tie beyond its contacts, 6 um at
most), which grow the tie regions in 29 steps over the whole die::

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 5473.76 seconds

That run used the deck's deep mode with 4 threads, which kept about one core
busy and took 91 minutes. The flat run with one thread, as the sign-off command
runs it, was started at the same time. The other five parts ran afterwards,
side by side, each on one core, and took longer than on the earlier layout
with the machine shared:

============ =========== ========== ============
Part         Mode        Runtime    Markers
============ =========== ========== ============
extra4       deep, 4     91 min     0
extra4       flat, 1     116 min    0
extra0       flat, 1     94 min     0
extra1       flat, 1     21 min     0
extra2       flat, 1     26 min     0
extra3       flat, 1     27 min     0
extra5       flat, 1     10 min     0
============ =========== ========== ============

Every part found no marker on the release layout, so the extra rules are
checked in full there (292 rule outputs in all, 194 of them in extra0 and 93
in extra5). Density was not checked in any run, because the layout has fill
cells but no metal fill. The main deck, which every sign-off run takes, found
no marker on either layout.
