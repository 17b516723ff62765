r31: release 1.6
================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of commit
a46524a, with an empty build folder, an empty HOME and the locked limits in a
folder beside the clone. It was started at the beginning of a working session
with nothing else on the machine's cores, and ran from 20:20 to 22:17 without
a stop and without any step run again by hand: 7,013 s (1 h 57 min), ending
with exit 0. So release 1.6 is one uninterrupted ``make signoff`` of all
seven levels.

==============================================  ==============================
Step                                            Time
==============================================  ==============================
seven levels to GDS with their views            9 min 32 s
sign-off, two levels at a time on 7 cores each  81 min
own checks, views, frame-count seeds, path      26 min 30 s, ``check-views``
classes, feed points                            446 s
==============================================  ==============================

The sign-offs ran two at a time, each next level starting when a slot came
free: ``cma`` and ``cma_eco`` (20 and 21 min), ``cma_frames`` and
``cma_spare`` (21 min each), ``cma_metal`` and ``cma_fast`` (22 and 26 min)
and ``cma_compact`` (17 min). The run took 676 s longer than the rehearsal
r30 from the same sources, on the same steps: the sign-off step 7 minutes,
``check-views`` 84 s.

The seven routed DEFs came out byte for byte as in runs r24, r27, r28 and r30
(MD5, first eight digits):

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

Verdicts, under the release bars, by sign-off 1.6d::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_compact: 31 passed; not applicable: rebuilt, levels, faults

The lock and record checks passed at every level. ``cma_fast`` ran
``frames`` with seed 2 on its RTL and on both netlists, in place of seed 1,
as sign-off takes twelve runs at most.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
scan shift                     8 of 8 chains at each of the seven levels
four-state after reset         12 of 12 outputs at each of the seven levels
clocks (insertion delay and    12 of 12 at each of the seven levels
port-register skew)
floorplan                      68 of 68 (``cma_fast``), 72 of 72 (``cma_compact``)
kit update copies, ECO         9 of 9 twice; the ECO's layout checks passed
frame counter, spares, grade   comparisons, saturation, spare inventories and
                               spares used, the grade's prefix step: all passed
supply feed points             126 each of VDD and VSS at six levels, 108 at
                               ``cma_compact``
``check-views``                1,680 of 1,680; largest difference 0.0060 ns
                               (func) and 0.0054 ns (shift), 0.0100 ns allowed
``frames-seeds``               120 of 120
=============================  =====================================================

``make frames-seeds`` ran ``frames`` on the RTL of both revisions at seeds 1
to 20, figure for figure as in run r29:

==========  =======  ======  ==============  ==============  ========  =======
Revision    Period   Passed  FRAMES step     EXCESS step     REGION    Nearest
                                                             distance  phase
==========  =======  ======  ==============  ==============  ========  =======
0x434D4102  10 ns    20/20   8 (8), 9 (12)   8 (8), 9 (12)   3 (20)    18
0x434D4102  12.5 ns  20/20   6 (20)          6 (20)          3 (20)    0
0x434D4102  15 ns    20/20   5 (20)          5 (20)          3 (20)    7
0x434D4103  10 ns    20/20   8 (8), 9 (12)   8 (8), 9 (12)   3 (20)    18
0x434D4103  12.5 ns  20/20   6 (20)          6 (20)          3 (20)    0
0x434D4103  15 ns    20/20   5 (20)          5 (20)          3 (20)    7
==========  =======  ======  ==============  ==============  ========  =======

Steps and distances are given as value (number of runs); the last column
counts the runs in which no preferred sweep phase came, so that the sweeps
took the phase nearest a falling clk edge.

No line of the run's log starts with FAIL. The only row in
``signoff/pending`` is ``compact_spare_mapping``, whose trial the target does
not run. The path-class table of the seven levels equals that of run r28
(``r28-classes.txt``) row for row.

``make power-table RUN=r31`` in the clone printed the power tables of run r28
to the last digit, and said "its figures equal those of runs/power_groups.csv,
line for line".

Not run: the bad-input cases (``make own-checks-*-faults``,
``check-views-fault``, ``frames-seeds-fault``), which the target does not
call, and ``make compact-mapping``.
