r24: release 1.4
================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of commit
2857921, with an empty build folder, an empty HOME and the locked limits in a
folder beside the clone. It was started at the beginning of a working session
with nothing else on the machine's cores, and ran from 21:14 to 23:06 without
a stop and without any step run again by hand: 6,729 s (1 h 52 min), ending
with exit 0. So release 1.4 is one uninterrupted ``make signoff`` of all
seven levels.

==============================================  =============
Step                                            Time
==============================================  =============
seven levels to GDS with their views            10 min
sign-off, two levels at a time on 7 cores each  87 min
own checks, views, path classes, feed points    16 min
==============================================  =============

The sign-offs ran two at a time, each next level starting when a slot came
free: ``cma`` and ``cma_eco`` (19 and 20 min), ``cma_frames`` and
``cma_spare`` (23 min each), ``cma_metal`` and ``cma_fast`` (25 and 27 min)
and ``cma_compact`` (19 min), the last beside the end of ``cma_fast``. During
the second pair the machine had about 26 of its 47 GB free, and no process was
killed. The sign-off step took 10 minutes longer than in the rehearsal r23
with the same levels and settings.

The seven routed DEFs came out byte for byte as in run r23 and the working
build (MD5, first eight digits); the six released levels keep the checksums
of their releases:

=================  ========
Level              DEF
=================  ========
``cma``            c6515431
``cma_eco``        049899f1
``cma_frames``     b7ec036c
``cma_spare``      2442a179
``cma_metal``      b8977f8f
``cma_fast``       9c8fc878
``cma_compact``    4a68ca35
=================  ========

Verdicts, under the release bars::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_compact: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed at every level. At ``cma_compact`` the record check
matched the 17 figures that run r21 recorded in ``signoff.csv`` (setup
+0.218 ns and hold +0.079 ns, 20,053 cells synthesized, 119.8 mW), so the
compact level's figures in the README are those of r21, repeated here.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
scan shift                     8 of 8 chains at each of the seven levels
four-state after reset         12 of 12 outputs at each of the seven levels
clocks (insertion delay and    12 of 12 at each of the seven levels
port-register skew)
floorplan                      68 of 68 (``cma_fast``), 72 of 72 (``cma_compact``)
kit update copies, banned      9 of 9 twice; no banned cell; the ECO's layout
cells, ECO                     checks passed
frame counter, spares, grade   comparisons, saturation (11 of 11), spare
layout                         inventories and spares used: all passed
supply feed points             equal to the later layouts' supply pins
views                          546 of 546 (``check-views``), 6 of 6 files at each
                               level
=============================  =====================================================

Every own check passed, so no level has an own-check row in
``signoff/pending``. The worst path of each class for the seven levels is in
``r24-classes.txt``; it is the table of run r23, figure for figure.

Not run here: the bad-input cases (``make own-checks-*-faults``), which the
target does not call, and the trial mapping of the compact level's spares
(``make compact-mapping``), whose slew miss of run r21 stands as the row
``compact_spare_mapping`` of ``signoff/pending``: 10 pins of the patch's nets
0.01 to 0.07 ns over the 0.5 ns slew limit at ss, after three island
layouts. That trial is a plan for a later metal-only ECO, not part of the
compact level's layout, which sign-off passed.

Release
-------

Release 1.4 is the commit that adds this record, and it differs from the
built commit 2857921 only in ``runs/`` and the README. It holds the seven
databases, each with its GDS and views: the six layouts of release 1.3 byte
for byte, the grade's timing views as corrected in run r22, and the compact
level ``cma_compact``. The open items of the README stand for the release.
