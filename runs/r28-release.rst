r28: release 1.5
================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of commit
f8786b4, with an empty build folder, an empty HOME and the locked limits in a
folder beside the clone. It was started at the beginning of a working session
with nothing else on the machine's cores, and ran from 04:23 to 06:29 without
a stop and without any step run again by hand: 7,551 s (2 h 6 min), ending
with exit 0. So release 1.5 is one uninterrupted ``make signoff`` of all
seven levels.

==============================================  ==============================
Step                                            Time
==============================================  ==============================
seven levels to GDS with their views            11 min, models of mode shift
                                                included
sign-off, two levels at a time on 7 cores each  89 min
own checks, views, path classes, feed points    26 min, ``check-views``
                                                9 min 14 s
==============================================  ==============================

The sign-offs ran two at a time, each next level starting when a slot came
free: ``cma`` and ``cma_eco`` (20 and 21 min), ``cma_frames`` and
``cma_spare`` (21 and 20 min), ``cma_metal`` and ``cma_fast`` (27 min each)
and ``cma_compact`` (22 min). During the second pair the machine had about
31 of its 47 GB available, and no process was killed. The sign-off step took
10 minutes longer than in the rehearsal r27 from the same sources, and
``check-views`` 1 min 49 s longer.

The seven routed DEFs came out byte for byte as in runs r24 and r27 (MD5,
first eight digits):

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

The lock check passed at every level, and the record check matched
``signoff.csv`` at each, so the figures of the README's table are those
recorded by the runs that it names.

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
frame counter, spares, grade   comparisons, saturation, spare inventories and
                               spares used, the grade's prefix step: all passed
supply feed points             equal to the layouts' supply pins: 126 each of
                               VDD and VSS at six levels, 108 at ``cma_compact``
``check-views``                1,680 of 1,680: 504 timing items of mode func,
                               1,134 of mode shift and 6 files at each level;
                               largest difference 0.0060 ns (func) and
                               0.0054 ns (shift), against 0.0100 ns allowed
``check-power-record``         56 of 56 against ``power_groups.csv``
=============================  =====================================================

No line of the run's log starts with FAIL, and no level has an own-check row
in ``signoff/pending``. The worst path of each class for the seven levels is
in ``r28-classes.txt``; it is the table of run r24, figure for figure.

Power
-----

``flow/power_table.py --run r28`` printed these tables from the run's
reports; they equal those of run r24 in the levels document, section Power,
to the last printed digit, and its ``--csv`` output equals
``power_groups.csv`` line for line. The corner is tt and the mode func, and
the activity is that of the testbench run ``+test=workload +seed=1``. The
macro figure is the kit Liberty's power of the nine SRAMs plus the
specification's estimate that sign-off adds to each (``Each``); ``At
estimate`` is the standard cells with the nine SRAMs at that estimate alone.

===============  ========  ========  ========  ========  ========  ========  ========  ========
Level               Total     Clock      Seq.     Comb.     Macro  Internal   Switch.   Leakage
===============  ========  ========  ========  ========  ========  ========  ========  ========
``cma``            118.36      6.67      6.80     12.23     92.66     50.36     13.85      0.15
``cma_eco``        119.41      6.95      6.85     12.95     92.66     50.37     14.89      0.15
``cma_frames``     119.47      6.99      6.85     12.96     92.66     50.38     14.94      0.15
``cma_spare``      119.47      6.99      6.85     12.97     92.66     50.38     14.94      0.15
``cma_metal``      119.47      6.99      6.85     12.97     92.66     50.38     14.94      0.15
``cma_fast``       151.18     10.00      8.45     16.95    115.78     63.92     19.61      0.15
``cma_compact``    119.79      7.25      6.82     13.07     92.65     50.96     14.68      0.15
===============  ========  ========  ========  ========  ========  ========  ========  ========

===============  ===========  ===========  ===========  ===========  ===========  ===========
Level             Std. cells    Macro kit    Macro add         Each        Total  At estimate
===============  ===========  ===========  ===========  ===========  ===========  ===========
``cma``                25.70        38.66        54.00         6.00       118.36        79.70
``cma_eco``            26.75        38.66        54.00         6.00       119.41        80.75
``cma_frames``         26.80        38.66        54.00         6.00       119.47        80.80
``cma_spare``          26.80        38.66        54.00         6.00       119.47        80.80
``cma_metal``          26.81        38.66        54.00         6.00       119.47        80.81
``cma_fast``           35.40        48.28        67.50         7.50       151.18       102.90
``cma_compact``        27.13        38.65        54.00         6.00       119.79        81.13
===============  ===========  ===========  ===========  ===========  ===========  ===========

All figures in mW. The IR drop of each level is computed at the total, with
the higher macro power.

Not run
-------

The bad-input cases (``make own-checks-*-faults``, ``check-views-fault``,
``check-power-record-fault``), which the target does not call; they were not
run here. ``check-views-fault`` caught every bad input in run r25, and
``check-power-record-fault`` its moved figure with the sources of commit
af56e2b. The trial mapping of the compact level's spares (``make compact-mapping``), whose slew
miss of run r21 stands as the row ``compact_spare_mapping`` of
``signoff/pending``: 10 pins of the patch's nets 0.01 to 0.07 ns over the
0.5 ns slew limit at ss, after three island layouts. That trial is a plan for
a later metal-only ECO, not part of the compact level's layout, which
sign-off passed. The row ``power_groups_record`` stands too: sign-off's
record check holds ``power_mw`` alone, so ``make check-power-record`` holds
the group figures.

Release
-------

Release 1.5 is the commit that adds this record, and it differs from the
built commit f8786b4 only in ``runs/`` and the README. It holds the seven
databases of release 1.4 byte for byte, each with its GDS and views, the
views now with a timing model of mode shift at each corner. The open items of
the README stand for the release.
