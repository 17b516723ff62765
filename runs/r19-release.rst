r19: release 1.3
================

``make signoff SIGNOFF_ARGS=--release`` ran once in a fresh clone of commit
f17f583, with an empty build folder, in a folder that also held the locked
limits. It built the six levels to GDS with their views in about 30 minutes:
the frozen design from the RTL, the kit update's copies, the ECO, the frame
counter, the tape-out base, revision 0x434D4103 and the 100 MHz grade
``cma_fast`` from its patched RTL. The routed DEFs have the released
checksums, c6515431 (frozen design), 049899f1 (ECO), b7ec036c (frame
counter), 2442a179 (tape-out base) and b8977f8f (revision 0x434D4103), and the
grade's DEF is 9c8fc878, that of run r18, so every level repeats byte for
byte.

The make target then ran the sign-off command with the release bars on the
six configurations three at a time on 5 cores each. That did not fit in the
machine's 47 GB: a sign-off run held up to 6.7 GB while its router or timer
held up to 8.5 GB, and the kernel killed ten processes in all. ``cma_metal``
and ``cma_fast`` passed; ``cma`` failed its routing check, because the
router that the check starts was killed (exit -9), and the runs of
``cma_eco``, ``cma_frames`` and ``cma_spare`` were killed with no verdict.
The target went on with every own check and the path classes, and ended
after 9,500 s with exit 2: the failed sign-off runs and ``check-views``.

In the same clone, on the same build, the sign-off command of the four levels
without a verdict was run again, exactly as the target runs it (``signoff
run signoff/LEVEL.toml --release``), two at a time on 7 cores each; that took
4,465 s with no process killed. Every level passed::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_fast: 31 passed; not applicable: rebuilt, levels, faults

The lock and record checks passed at every level; at ``cma_fast`` the record
check matched the 17 figures that run r18 recorded in ``signoff.csv``
(setup +0.073 ns and hold +0.084 ns at 10 ns, 21,562 cells synthesized,
151.18 mW, 6.09 updates per cycle). So the release is signed off at six
levels, but not by one uninterrupted ``make signoff``: the sign-off step of
four levels was run a second time by hand. The commit after the release makes
the target run two levels at a time on 7 cores each.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
frozen design, ECO, frame      as in run r15: scan 8 of 8, four-state 12 of 12,
counter, tape-out base,        insertion delay 6 of 6 at each level; the ECO's
revision 0x434D4103            layout and equivalence, the frame counter's
                               comparisons, the spare inventory and the spares
                               used, all passed
100 MHz grade                  floorplan, layout, spares, step (131,072
                               cases), scan 8 of 8, four-state 12 of 12,
                               insertion delay 6 of 6: all passed
supply feed points             equal to the five later layouts' supply pins
kit update copies              9 of 9
views                          462 of 468: FAIL, the six hold constraints of
                               tag_valid in the grade's three timing views
=============================  =====================================================

The views miss is that of run r18, one arc more: the view's hold constraint
of tag_valid stands above the open timer's timing of the same layout by
+0.089 and +0.091 ns at ss, +0.057 and +0.056 ns at tt and +0.035 and
+0.019 ns at ff (rise and fall), against at most 0.010 ns. Run r18 had the ff
fall arc within the bound; the figures of both sides moved by about 0.01 ns
from r18's with the same DEF, since the views' parasitics are extracted anew.
The cause is the router's timing of an o22ai_2 on that path (``tools/README.rst``);
the views are the more pessimistic side. ``check-views`` stays failing and
is listed as open.

The worst path of each class at the six levels is in ``r19-classes.txt``;
the grade's figures repeat run r18's.

Release
-------

Release 1.3 is the commit that adds this record, and it differs from the
built commit f17f583 only in ``runs/`` and the README. It holds the six
databases, each with its GDS and views: the five of release 1.2, unchanged
byte for byte, and the 100 MHz grade ``cma_fast``.
Releases 1.0 (31f725c), 1.1 (a3a9ca3) and 1.2 (6b7cc08) and their records
stay as they are. Not signed off in full: the six timing-view arcs above, an
own check of the grade's views that fails.
