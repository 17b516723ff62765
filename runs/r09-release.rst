r09: both levels signed off from a clean clone
==============================================

``make signoff`` ran once in a fresh clone of commit 205804e, with an empty
build folder and an empty HOME, in 112 minutes. It built the frozen design
from the RTL to GDS (synthesis 11 s, floorplan 4 s, placement 29 s, clock tree
73 s, routing 52 s, GDS 58 s), the kit update's copies, the ECO (33 s) and its
GDS, and the views of both levels, then ran the sign-off command on both
configurations, one after the other, and every own check::

    SIGNOFF PASS cma: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared each level with ``signoff.csv`` and passed (17 of
17 figures for ``cma``, 18 of 18 for ``cma_eco``), so the figures of r06 and
r08 stand. The lock check had no lock folder beside the clone and did not
run; ``signoff lock`` passes in the working tree. The DRC deck took 2,908 s
and 2,811 s.

The routed DEFs of both levels are byte for byte those of the working build
(MD5 c6515431 for the frozen design and 049899f1 for the ECO), so the ECO at
8 threads repeats exactly.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
frozen: scan, four-state,      8 of 8, 12 of 12, 6 of 6
insertion delay
ECO: layout against frozen     3 of 3
ECO: equivalence               proved in 3 s, 4,699 registers
ECO: scan, four-state,         8 of 8, 12 of 12, 6 of 6
insertion delay
supply feed points             equal to both layouts' supply pins
kit update copies              9 of 9
views                          156 of 156
=============================  =====================================================

The verdict and figure lines of both runs are in ``r09-signoff-excerpt.txt``.
The worst paths are those of ``r06-frozen-paths.txt`` and
``r08-eco-paths.txt``, since the layouts are the same.
