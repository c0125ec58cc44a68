Lane count from the first synthesis
===================================

The plan sets ``NUM_LANES`` once, after the first synthesis, to the value
(3 to 5) whose cell count is nearest the planned 31,000 cells. The first
synthesis of a partial lane pointed to 3 lanes. The counts below were taken
again on the complete RTL at commit ``f30a0d3`` (``make synth``,
``make synth-lanes-4 synth-lanes-5``, slow corner, every register kept).

========= ======== ===================== ========== =========
NUM_LANES Cells    Without buffers, ties Registers  Cell area
========= ======== ===================== ========== =========
3         34,114   32,520                5,896      0.557 mm2
4         44,416   42,384                7,404      0.713 mm2
5         55,157   52,599                8,928      0.877 mm2
========= ======== ===================== ========== =========

Each lane costs about 10,000 cells, of which 1,500 are registers. Three lanes
are nearest 31,000 (5% over), four would be 37% over. ``NUM_LANES`` is 3,
and the block tracks three targets at once.

Synthesis's own layout estimate missed 7.5 ns by 0.95 ns at 3 lanes with
ideal clocks, on the lane's delay-to-position path. Placement with the
floorplan's real distances met the period (see the placement record), so the
RTL was left as it is.
