r23: make signoff of the seven levels, end to end
=================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
b0f588a with the lock beside it, an empty HOME and nothing else on the
machine's cores, from 18:40 to 20:30 without a stop: 6,165 s (1 h 43 min).
It was started late in a working session, so it is a rehearsal of the release
run of version 1.4, not that release, which must start at the beginning of a
session.

==============================================  =============
Step                                            Time
==============================================  =============
seven levels to GDS with their views            11 min
sign-off, two levels at a time on 7 cores each  77 min
own checks, views, path classes, feed points    23 min
==============================================  =============

The sign-offs ran in four rounds: cma and cma_eco (16 min), cma_frames and
cma_spare (19 min), cma_metal and cma_fast (27 min) and cma_compact alone
(14 min). Two side by side stayed within the 47 GB, with about 26 GB free
during the second round.

The seven routed DEFs came out byte for byte as the working build's:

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

Every own check passed, and the target ended with exit 0. The scan, four-state
and clock checks passed on all seven levels (8, 12 and 12 items each), the
floorplan checks on the grade (68 items) and the compact level (72), the kit
update's check, the ECO, frame counter and grade layout checks, the spare
inventories, the masked proofs, and ``check-views`` with 546 of 546. The
compact level's record check matched the figures of run r21 (17 of 17).
The worst path of each class for the seven levels is in ``r23-classes.txt``.

Not run here: the bad-input cases (``make own-checks-*-faults``), which the
target does not call, and the trial mapping of the compact level's spares
(``make compact-mapping``), whose slew miss of run r21 stands.
