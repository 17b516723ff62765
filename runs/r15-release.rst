r15: release 1.2
================

``make signoff SIGNOFF_ARGS=--release`` ran once in a fresh clone of commit
0a4572d, with an empty build folder, in a folder that also
held the locked limits. It took 108 minutes. It built the frozen design from
the RTL to GDS, the kit update's copies, the ECO, the frame counter, the
tape-out base with its spares (``make spare``), the patched copies of revision
0x434D4103 with their synthesis, patch and metal-only ECO, the GDS of every
level and the views of the five, in about 10 minutes. It then ran the sign-off
command with the release bars on the five configurations, three at a time on
5 cores each, every own check and the path classes::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_metal: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed at every level. The record check matched
``signoff.csv`` at each (17, 18, 18, 17 and 18 figures), so the figures that
runs r13 and r14 recorded for the two new levels are this run's. The DRC deck
took 1,922, 1,963 and 2,003 s for the three levels of the first wave, and
2,207 and 2,748 s for the tape-out base and revision 0x434D4103, which shared
the machine with a clean-clone trial of the continuous integration.

The routed DEFs have the checksums of the released levels, c6515431 for the
frozen design, 049899f1 for the ECO and b7ec036c for the frame counter, and
those of runs r13 and r14 for the tape-out base (2442a179) and revision
0x434D4103 (b8977f8f), so every level repeats byte for byte.

A first attempt from a clone of commit 01dba0a ran the five sign-offs side by
side on 3 cores each. The five processes held about 7 GB each with their DRC
decks beside them at 1 to 4 GB, the machine's 47 GB ran out, and the kernel
killed two of them; the attempt was stopped. ``make signoff`` now runs three
levels at a time on 5 cores each, as release 1.1 did with three levels.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
frozen: scan, four-state,      8 of 8, 12 of 12, 6 of 6
insertion delay
ECO: layout against frozen,    3 of 3; proved, 4,699 registers paired;
equivalence, scan,             8 of 8, 12 of 12, 6 of 6
four-state, insertion delay
frame counter: layout against  3 of 3; 16,811 readout words compared; proved,
the ECO, simulation,           28,102 points, 32 masked, 34 new registers free;
masked proof, saturation,      11 of 11; 8 of 8, 12 of 12, 6 of 6
scan, four-state, insertion
delay
tape-out base: spare           43 islands and 500 cells as in the table, 457
inventory, scan, four-state,   spares tied and open; 8 of 8, 12 of 12, 6 of 6
insertion delay
0x434D4103: spares used,       36 used, 421 left tied and open, every cell in
masked proof, scan,            place; proved, 28,426 points, 32 masked; 8 of 8,
four-state, insertion delay    12 of 12, 6 of 6
supply feed points             equal to the four later layouts' supply pins
kit update copies              9 of 9
views                          390 of 390 (five levels)
=============================  =====================================================

The figures of the tape-out base and revision 0x434D4103 against the frame
counter, and the worst path of each class, are in runs r13 and r14; this run
repeats them figure for figure. The class table of all five levels, and the
report lines of revision 0x434D4103's worst paths, are in ``r15-classes.txt``.

Release
-------

Release 1.2 is commit 6b7cc08, which adds this record and differs from the
built commit 0a4572d only in ``runs/`` and the README. It holds the five
databases, each with its GDS and views as in release 1.1: the frozen design,
the ECO, the frame counter, the tape-out base ``cma_spare`` and revision
0x434D4103 ``cma_metal``. The commit names the release. Releases 1.0
(31f725c) and 1.1 (a3a9ca3) and their records stay as they are.
