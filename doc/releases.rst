Coincidence matrix accumulator: releases
========================================

A release is one ``make signoff SIGNOFF_ARGS=--release`` run from a clean
clone of a commit, with the locked limits beside it. The run builds every
level of the release to GDS with its views, runs the sign-off command with
the release bars on each level, and runs every own check and the path
classes. The release commit adds the run's record and differs from the built
commit only in ``runs/`` and the README. The commit names the release: to
get a release, check out its commit (for example ``git checkout e0c98f5``).
The commits and figures of earlier releases stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 6 22 22 22

   * - Release
     - Commit
     - Built from
     - Run
     - Levels
     - Verdict
     - Release run
   * - 1.6
     - e0c98f5
     - a46524a
     - r31
     - those of 1.5; ``make signoff`` runs ``frames`` at 20 seeds and three
       periods
     - SIGNOFF PASS at the seven levels, every own check passed
     - one uninterrupted run
   * - 1.5
     - 28385e7
     - f8786b4
     - r28
     - those of 1.4, with timing models of mode shift
     - SIGNOFF PASS at the seven levels, every own check passed
     - one uninterrupted run
   * - 1.4
     - 0207a8e
     - 2857921
     - r24
     - those of 1.3 and ``cma_compact``
     - SIGNOFF PASS at the seven levels, every own check passed
     - one uninterrupted run
   * - 1.3
     - 58718e0
     - f17f583
     - r19
     - those of 1.2 and ``cma_fast``
     - SIGNOFF PASS at the six levels, every own check passed but
       ``check-views``
     - not one uninterrupted run, as four levels were signed off a second time
       by hand after memory ran out
   * - 1.2
     - 6b7cc08
     - 0a4572d
     - r15
     - those of 1.1, ``cma_spare`` and ``cma_metal``
     - SIGNOFF PASS at the five levels, every own check passed
     - one uninterrupted run
   * - 1.1
     - a3a9ca3
     - 1499f10
     - r12
     - those of 1.0 and ``cma_frames``
     - SIGNOFF PASS at the three levels, every own check passed
     - one uninterrupted run
   * - 1.0
     - 31f725c
     - bdd3441
     - r10
     - ``cma``, ``cma_eco``
     - SIGNOFF PASS at both levels, every own check passed
     - one uninterrupted run

The levels are described in the document "Coincidence matrix accumulator:
levels", and each run in its record under ``runs/``.

Release 1.6
-----------

Release 1.6 is commit e0c98f5, which adds the record of run r31, built from
commit a46524a. It changes no RTL, constraint, floorplan or layout script, so
its seven routed DEFs are those of release 1.5 byte for byte (c6515431,
049899f1, b7ec036c, 2442a179, b8977f8f, 9c8fc878 and 4a68ca35), each with its
GDS and views. It changes the testbenches of the two revisions and
the grade's runs, and what ``make signoff`` runs:

- Every sweep of the run ``frames`` takes one phase, the preferred one or
  else the one nearest a falling clk edge, in both revisions' testbench
  patches. ``make frames-seeds``, now part of ``make signoff``, runs
  ``frames`` on both revisions' RTL with seeds 1 to 20 at 10, 12.5 and 15 ns
  and passes only when all 120 runs pass (120 of 120 in run r29).
- The grade runs ``frames`` with seed 2, whose sweeps take the nearest phase
  at 10 ns, in place of seed 1, as sign-off takes twelve runs at most.
- ``make check-power-record`` and the pending row ``power_groups_record``
  are gone: sign-off's record check holds the main figures, of which
  power_mw is the power figure, and ``runs/power_groups.csv`` stays as the
  record printed by ``flow/power_table.py``.

Run r30 rehearsed the release run from a clean clone of commit c4198f3 in
1 h 46 min, started late in a working session. The release run r31, started
at the beginning of a working session with nothing else on the cores, took
1 h 57 min as one uninterrupted run: SIGNOFF PASS at the seven levels under
the release bars, every own check passed, ``check-views`` 1,680 of 1,680,
``frames-seeds`` 120 of 120, the seven DEFs byte for byte, and the power
tables regenerated equal to ``runs/power_groups.csv``.

Release 1.5
-----------

Release 1.5 is commit 28385e7, which adds the record of run r28. It changes
no RTL, constraint, floorplan or layout, so its seven databases are those of
release 1.4 byte for byte (routed DEFs c6515431, 049899f1, b7ec036c,
2442a179, b8977f8f, 9c8fc878 and 4a68ca35), each with its GDS and views. It
adds a timing model of mode shift to the views of every level at each corner,
which ``make check-views`` compares with the layouts' timing in mode shift
(1,680 items in all with mode func), and it states the block's power on its
basis, with the macros' part split from the standard cells' in the levels
document's section Power. The group figures stand in
``runs/power_groups.csv`` and are held by ``make check-power-record``.

Run r28 built commit f8786b4 and signed the seven levels off under the
release bars, two at a time on 7 cores each. ``cma`` passed 30 checks and
the other levels 31 each, and the lock and record checks passed at every
level. The run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release``
from a clean clone, started at the beginning of a working session with
nothing else on the machine's cores, in 2 h 6 min, with no step run again by
hand. Every own check passed, ``check-views`` with 1,680 of 1,680 items and
``check-power-record`` with 56 of 56, and its power tables equal those of
run r24. Two rows stand in ``signoff/pending``: ``compact_spare_mapping``, as
in release 1.4, and ``power_groups_record``, whose reason starts with
'tool:', since sign-off's record check holds the total power alone; the
README lists them among the open items that stand for the release.

Run r27 had rehearsed the same run from a clean clone of commit af56e2b in
1 h 50 min, started late in a session, and run r26 before it failed the
record check on power rows then kept in ``runs/signoff.csv``.

Release run: one uninterrupted run.

Release 1.4
-----------

Release 1.4 is commit 0207a8e, which adds the record of run r24. It holds
the seven databases, each with its GDS and views, all built by ``make
signoff``: the six layouts of release 1.3 byte for byte, the 100 MHz grade's
timing views as corrected in run r22, and the compact level ``cma_compact``,
revision 0x434D4103 at 80 MHz in the 3,200 x 1,600 um slot. Run r24 built
commit 2857921 and signed the seven levels off under the release bars, two at
a time on 7 cores each. ``cma`` passed 30 checks and the other levels 31
each, and the lock and record checks passed at every level. At
``cma_compact`` the record check matched the 17 figures that run r21
recorded.

The run was one uninterrupted ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone, started at the beginning of a working session with nothing else
on the machine's cores, in 1 h 52 min, with no step run again by hand. Every
own check passed, ``check-views`` with 546 of 546 items, so no level has an
own-check row in ``signoff/pending``. The one row there,
``compact_spare_mapping``, concerns the trial mapping of a later metal-only
ECO onto the compact level's spare islands (10 pins 0.01 to 0.07 ns over the
0.5 ns slew limit at ss, run r21), which the target does not run; the README
lists it among the open items with the other items that stand for the
release.

Run r23 had rehearsed the same run from a clean clone of commit b0f588a in
1 h 43 min, started late in a session.

Release run: one uninterrupted run.

Release 1.3
-----------

Release 1.3 is commit 58718e0, which adds the record of run r19. It holds
the six databases, each with its GDS and views, all built by ``make
signoff``. These are the five of release 1.2, byte for byte, and the 100 MHz
grade ``cma_fast``. Run r19 built commit f17f583 and signed the six levels
off under the release bars. ``cma`` passed 30 checks and the other levels 31
each, and the lock and record checks passed at every level. At ``cma_fast``
the record check matched the 17 figures that run r18 recorded.

The sign-off of four levels was run a second time in the same clone, two at a
time on 7 cores each, after three side by side on 5 cores each ran out of
the machine's 47 GB. The release is therefore signed off at six levels, but
not by one uninterrupted ``make signoff``.

The release is not signed off in full. ``check-views`` fails on six hold arcs
of the grade's timing views, where the hold constraints of tag_valid stand
0.019 to 0.091 ns above sign-off's timing of the layout. Every other own check
passed. The README lists this among the open items. The grade's views were
corrected after release 1.3 (run r22), where ``make check-views`` passed all
468 items of the six levels, but release 1.3 keeps the views it was built
with. The integration notes give the figures of those views in their section
100 MHz grade.

After release 1.3, commit 0bd5daf makes ``make signoff`` run two levels at a
time on 7 cores each, and commit d65db83 locks the limits of the compact
outline.

Release run: not one uninterrupted run, as four levels were signed off a
second time by hand after memory ran out.

Release 1.2
-----------

Release 1.2 is commit 6b7cc08, which adds the record of run r15. It holds the
five databases, the frozen design, the ECO for the kit update, the frame
counter, the tape-out base ``cma_spare`` and revision 0x434D4103
``cma_metal``, each with the same views as in release 1.0, all built by
``make signoff``. Run r15 built commit 0a4572d and signed the five levels off
under the release bars, three at a time on 5 cores each, in 108 minutes.
``cma`` passed 30 checks and the other levels 31 each, the lock and record
checks passed at every level, and every own check passed. A first attempt,
from a clone of commit 01dba0a with the five sign-offs side by side, ran out
of memory and was stopped; run r15 then ran once from a fresh clone of commit
0a4572d.

Release run: one uninterrupted run.

Release 1.1
-----------

Release 1.1 is commit a3a9ca3, which adds the record of run r12. It holds the
three databases, the frozen design, the ECO for the kit update and the frame
counter, each with the same views as in release 1.0, all built by ``make
signoff``. Run r12 built commit 1499f10 and signed the three levels off under
the release bars. ``cma`` passed 30 checks, ``cma_eco`` and ``cma_frames`` 31
each, and every own check passed.

Release run: one uninterrupted run.

Release 1.0
-----------

Release 1.0 is commit 31f725c, which adds the record of run r10. It holds the
frozen design and the ECO for the kit update. Each comes as a routed database
and GDS with its LEF abstract, timing models at ss, tt and ff, netlists with
and without supplies, DEF, SPEF of each corner, SDC of both modes and the
pin-order file. All are built by ``make signoff``, the views by ``make
views`` as the integration notes describe in their section Views. Run r10
built commit bdd3441 and signed both levels off under the release bars.
``cma`` passed 30 checks and ``cma_eco`` 31, the lock check passed, and every
own check passed. The open items of the README that concern these two levels
stand for the release.

Release run: one uninterrupted run.
