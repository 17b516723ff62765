r26: make signoff with the power groups in the record, stopped
===============================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
6f8632c with the locked limits beside it and an empty HOME, as a rehearsal of
release 1.5. It built the seven levels to GDS and their views, with the new
models of mode shift, in 9 minutes, and the routed DEFs came out byte for byte
(c6515431, 049899f1, b7ec036c, 2442a179, b8977f8f, 9c8fc878, 4a68ca35).

The first four sign-offs failed on one check, record, and passed every other::

    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 7 recorded figures were not measured: clock_power_mw,
            combinational_power_mw, internal_power_mw, leakage_power_mw, macro_power_mw and 2 more
    SIGNOFF FAIL cma (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL cma_eco (not signed off): 30 passed; failed: record; ...
    SIGNOFF FAIL cma_frames (not signed off): 30 passed; failed: record; ...
    SIGNOFF FAIL cma_spare (not signed off): 30 passed; failed: record; ...

The commit had added the power figures by group of run r24 to
``runs/signoff.csv`` (run r25). A run with ``--only power,record`` had
passed with such rows, since its item ``measured`` does not run then, but a
whole sign-off counts every row of the level that is not among the record
check's own figures as a figure that was not measured. The run was stopped
while ``cma_metal`` and ``cma_fast`` were in their DRC decks, after 65 minutes.

Fix: ``runs/signoff.csv`` is again the file of release 1.4, and the group
figures stand in ``runs/power_groups.csv``, held by ``make
check-power-record`` (commit af56e2b). Run r27 repeated the rehearsal from
that commit.
