r30: make signoff rehearsal of release 1.6's sources
=====================================================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of commit
c4198f3, with an empty build folder, an empty HOME and the locked limits in a
folder beside the clone. It ran from 08:41 to 10:27 without a stop and without
any step run again by hand: 6,337 s (1 h 46 min), ending with exit 0. It is a
rehearsal, not a release run: it was started late in a working session, after
the CI dry run, so release 1.6 still needs its own run.

==============================================  ==============================
Step                                            Time
==============================================  ==============================
seven levels to GDS with their views            8 min 28 s
sign-off, two levels at a time on 7 cores each  74 min
own checks, views, frame-count seeds, path      23 min, ``check-views`` 362 s
classes, feed points
==============================================  ==============================

The sign-offs ran two at a time: ``cma`` and ``cma_eco`` (17 min each),
``cma_frames`` and ``cma_spare`` (18 and 19 min), ``cma_metal`` and
``cma_fast`` (21 and 22 min) and ``cma_compact`` (18 min). Each took 1 to 6
minutes less than in run r28, with no change to what it checks but the grade's
``frames`` seed.

The seven routed DEFs came out byte for byte as in runs r24, r27 and r28
(MD5, first eight digits): c6515431 (``cma``), 049899f1 (``cma_eco``),
b7ec036c (``cma_frames``), 2442a179 (``cma_spare``), b8977f8f
(``cma_metal``), 9c8fc878 (``cma_fast``) and 4a68ca35 (``cma_compact``).

Verdicts, under the release bars, by sign-off 1.6d::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_compact: 31 passed; not applicable: rebuilt, levels, faults

The lock and record checks passed at every level. ``cma_fast`` ran
``frames`` with seed 2 on its RTL and on both netlists.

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
``frames-seeds``               120 of 120, the table of run r29 figure for figure
=============================  =====================================================

No line of the run's log starts with FAIL. The only row in
``signoff/pending`` is ``compact_spare_mapping``, whose trial the target does
not run. The path-class table of the seven levels equals that of run r28
(``r28-classes.txt``) row for row.

``make power-table RUN=r30`` in the clone printed the power tables of run r28
to the last digit, and said "its figures equal those of runs/power_groups.csv,
line for line": the committed record of r24 is what the reports give.

Not run: the bad-input cases (``make own-checks-*-faults``,
``check-views-fault``, ``frames-seeds-fault``), which the target does not
call, and ``make compact-mapping``.
