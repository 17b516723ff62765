r27: make signoff of release 1.5's sources, rehearsal
=====================================================

``make signoff SIGNOFF_ARGS=--release`` ran once from a clean clone of commit
af56e2b with the locked limits beside it and an empty HOME, from 01:29 to 03:32
(6,624 s, 1 h 50 min), with nothing else on the machine's cores. It is a
rehearsal, not the release: it started late in a working session.

=====================================  =============================================
Phase                                  Time
=====================================  =============================================
Seven levels to GDS, views             9.6 min, the models of mode shift included
Sign-off, two levels at a time         79 min on 7 cores each
Own checks and path classes            35 min, ``check-views`` 7 min 25 s
=====================================  =============================================

Every level passed under the release bars, and the record check matched
``signoff.csv`` at each::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_compact: 31 passed; not applicable: rebuilt, levels, faults

The routed DEFs have the released checksums (MD5 c6515431, 049899f1,
b7ec036c, 2442a179, b8977f8f, 9c8fc878 and 4a68ca35), and the run exited 0.

=============================  ==============================================
Own check                      Result
=============================  ==============================================
scan, four-state, clocks       8, 12 and 12 passed at each of the seven levels
floorplan, kit, ECO layouts    68 (grade) and 72 (compact), 9, and every
                               layout comparison passed
frame counter, grade step      compare, saturation and step passed
``check-views``                1,680 of 1,680, both modes of seven levels
``check-power-record``         56 of 56 against ``runs/power_groups.csv``
feed points                    126 for each of VDD and VSS at five levels
=============================  ==============================================

No line of the run's log starts with FAIL. ``flow/power_table.py`` printed
from this run's reports the same tables and the same group record as from
run r24's, to the last printed digit.
