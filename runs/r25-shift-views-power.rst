r25: timing models of mode shift, and the power figures by group
=================================================================

This run changed no RTL, constraint, floorplan or layout. It wrote timing
models of mode shift for the seven levels and checked them, and it split the
power figures of release 1.4's run r24 by group and by source. It ran in the
working build of the layouts of run r24, moved from that run's clean clone of
commit 2857921, with the sources of this record's commit.

Layouts
-------

``make views`` rebuilt the views of the seven levels (4 min 46 s, with the GDS
merges and patches that a fresh checkout's file dates call for). No layout
stage ran again, and the routed DEFs kept their checksums (MD5): c6515431
(``cma``), 049899f1 (``cma_eco``), b7ec036c (``cma_frames``), 2442a179
(``cma_spare``), b8977f8f (``cma_metal``), 9c8fc878 (``cma_fast``) and
4a68ca35 (``cma_compact``). The 21 timing models of mode func came out byte
for byte as before.

Models of mode shift
--------------------

Each model of mode shift is written in a session of its own for its level and
corner, from the SPEF of that corner, after the level's timer settings, from
the shift constraints without the port drivers (``cma_shift.sdc``, and
``cma_fast_shift.sdc`` for the grade): both clocks at 40 ns, every port at
10 ns, scan_en and test_mode held at 1 by case analysis. A first model of the
frozen design at ss showed what the writer does with the case values:

===========================  ==============================  ==============================
Port                         Model of mode func              Model of mode shift
===========================  ==============================  ==============================
scan_out[0]                  no arc (held low by scan_en)    clock-to-output, 4.396 ns rise
scan_in[0]                   setup -1.656, hold 2.114 ns     the same
rst_n                        setup -1.649 ns (the bound)     setup 6.931, hold 2.393 ns
                                                             (test_mode's bypass)
scan_en, test_mode           no arc                          no arc
tag_valid, rdo_valid         as released                     within 0.0001 ns of func
===========================  ==============================  ==============================

The Liberty names no mode and no case value, so the integration notes give the
case values of each model.

``make check-views`` now compares both models of each level at each corner
with the layout's own timing under the same constraints: for mode shift the
clock-to-output delays of scan_out[7:0], the setup and hold constraints of
scan_in[7:0] and rst_n, and for scan_en and test_mode that the model has no
arc and the layout's timing no path from them (54 items for each model). The
first trial on the frozen design's model at ss stopped on rst_n, which starts
paths in two groups (into the clk registers and into recovery checks); the
check now takes the worst of a port's paths, as the model does, and all 54
passed.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
``make check-views``                   1,680 of 1,680 (546 before), 7 min 9 s
                                       at 4 jobs
Models of mode shift, largest offset   0.0054 ns (``cma_metal``, ss,
                                       scan_out[1] rising)
Largest offset by level, mode shift    0.0052, 0.0048, 0.0054, 0.0054,
                                       0.0054, 0.0054, 0.0053 ns
``make check-views-fault``             every bad input caught
=====================================  =====================================

The fault target compares the frozen design's slow model of mode shift with
the timing of mode func (FAIL output:scan_out[0]:rise, no path in the layout,
and rst_n's setup 6.93 ns against 0.90 ns) and its model of mode func with the
timing of mode shift (FAIL pins: scan_out[0] to scan_out[7] without an arc),
besides its earlier cases (the moved pin, the missing instance, the slow model
1.968 ns off the typical timing).

Power by group
--------------

``flow/power_table.py`` read each level's report and per-instance power report
of run r24 and printed the tables of the levels document's section Power. In
each level the four groups add up to the total, and so do internal, switching
and leakage power with the macros' added estimate, within 0.01 mW. The nine
macro instances carry 38.66 mW of the kit Liberty's power at 80 MHz (48.28 mW
for the grade), nearly all of it the clock pins' internal power, and the
configuration adds 54.00 mW (67.50 mW), 6 mW (7.5 mW) for each.

Sign-off's record check was tried in a scratch copy of the project with
``--only power,record``. It held power_mw alone: a row
``cma,internal_power_mw`` written as 40.0 against the measured 50.36 passed.
``--record`` with ``--only power`` wrote power_mw alone, kept the rows that it
did not write (sorted by name), and did the same with two goals without bounds
on macro_power_mw and internal_power_mw, which it only noted. The group figures
were first added to ``runs/signoff.csv`` beside the main figures. A whole
sign-off then failed the record check's item ``measured`` on them (run r26), so
they stand in ``runs/power_groups.csv``, written by ``flow/power_table.py
--csv``, and the own check ``make check-power-record`` holds them within 2%
(row ``power_groups_record`` in ``signoff/pending``). On the reports of r24 it
passed 56 of 56 items (7 figures and the macros' split for each level), and
``make check-power-record-fault`` caught ``cma_metal``'s clock power raised by
3%.
