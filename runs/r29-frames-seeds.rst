r29: the frame-count run at twenty seeds and three clock periods
================================================================

This run changed no RTL, constraint, floorplan or layout. It ran the
testbench run ``frames`` of revisions 0x434D4102 and 0x434D4103 on their RTL
at seeds 1 to 20 and at clock periods of 10, 12.5 and 15 ns, after the
testbench patches of commit 2232932 made every sweep of a run take one phase,
the preferred one or else the one nearest a falling clk edge. It also ran the
grade's function checks with its new run, ``frames`` with seed 2.

Before the change
-----------------

The same script, ``tests/frames_seeds.py``, ran the benches of commit 6ccf7e2
(a clean clone, ``make frames-sources metal-sources``) with seeds 1 to 6 at
the three periods. Both revisions gave the same result, 22 of 36 runs passed:
seed 1 at 10 ns, seeds 1 to 6 at 12.5 ns and seeds 1, 3, 4 and 5 at 15 ns.
Seeds 2 to 6 at 10 ns and seeds 2 and 6 at 15 ns printed "bench: reg_clk does
not come back to the phase of the sweep" 16 and 15 times, from the FRAMES
sweep on, and ended at the watchdog. The sweeps' first call took only a phase
whose rising reg_clk edge lay within an eighth of a clk period of a falling
clk edge. At 10 ns reg_clk is exactly four clk periods, so its phase against
clk never moves, and most start phases never bring such an edge. The fallback
to the nearest phase was called only by the PENDING sweeps of the run
``region_window`` in revision 0x434D4103's bench.

Seeds and periods
-----------------

``make frames-seeds`` in a clean clone of commit 2c652b2, with an empty HOME
and nothing else on its 8 cores, built both benches side by side and ran the
120 runs in 4 min 7 s (247 s), exit 0. Its summary:

::

  revision    period  passed  FRAMES step      EXCESS step      REGION distance  nearest phase
  0x434D4102      10   20/20  8 (8), 9 (12)    8 (8), 9 (12)    3 (20)                      18
  0x434D4102    12.5   20/20  6 (20)           6 (20)           3 (20)                       0
  0x434D4102      15   20/20  5 (20)           5 (20)           3 (20)                       7
  0x434D4103      10   20/20  8 (8), 9 (12)    8 (8), 9 (12)    3 (20)                      18
  0x434D4103    12.5   20/20  6 (20)           6 (20)           3 (20)                       0
  0x434D4103      15   20/20  5 (20)           5 (20)           3 (20)                       7
  frames_seeds: 120 of 120 runs passed

Offsets are given as value (runs). In every run FRAMES and EXCESS stepped at
the same offset, and the REGION write missed the marker at the first offset
that FRAMES counted and took effect three offsets later. At 10 ns two seeds (1
and 16) found a preferred phase and 18 took the nearest one, 1.68 to 4.26 ns
from a falling clk edge. The step falls at offset 8 where the rising reg_clk
edge comes after a falling clk edge (seeds 1, 2, 6, 12, 16, 17, 18 and 19) and
at offset 9 where it comes before one (the other 12), as it falls before or
after the rising clk edge that samples it. At 12.5 ns every seed found a
preferred phase, and at 15 ns seven took the nearest. No fallback phase made a
check of the sweeps fail, so neither the bench nor the design needed a change
for it.

``make frames-seeds-fault`` (working build, same sources) moved the fallback
phase of revision 0x434D4103's bench half a clk period away and ran seeds 1 to
6 at 10 ns: seeds 2 to 6 failed with "bench: reg_clk does not come back to the
phase of the sweep" (16 errors each), seed 1 passed with its preferred phase,
and the target reported the fault caught.

The grade's run
---------------

Sign-off takes twelve runs at most: a design description of the grade with a
thirteenth, ``frames`` with seed 2 beside seed 1, failed its design check with
"bench/runs: 13 runs (at most 12)". The grade therefore runs ``frames`` with
seed 2 in place of seed 1. With seed 2, reg_clk starts at 11.96 ns, its
rising edges come 1.96 ns after a falling clk edge at 10 ns, and the sweeps
take that phase. ``signoff run signoff/cma_fast.toml --only
design,bench,gatesim,coverage,mutants`` on the working build's grade (routed
DEF 9c8fc878, the layout of release 1.5) with the design description of commit
2c652b2 gave:

===========  =======  ============================================================
Check        Verdict  Figures
===========  =======  ============================================================
design       PASS     14 of 14 items, twelve runs
bench        PASS     16 of 16 items; ``test=frames,seed=2`` printed "sweep phase
                      1.96 ns from a falling clk edge", FRAMES and EXCESS stepped
                      at offset 8 and REGION 3 offsets later; 6.09 updates per
                      cycle
gatesim      PASS     24 of 24: every run on the synthesized and on the final
                      netlist from three random starts and from all ones
coverage     PASS     lines 99.262% (538 of 542), branches 98.131% (210 of 214)
mutants      PASS     29 of 30 (96.667%), 20 of 20 in control; the survivor is
                      ``u_crossbar.g_bank[3].entry_load[7]`` stuck at 1
===========  =======  ============================================================

The figures are those of run r18, when the grade ran ``frames`` with seed 1.
The checks took 6 to 8 minutes each on 7 cores, the verdict SIGNOFF PARTIAL as
``--only`` leaves the other checks out.

Not run here: the grade's other checks, which the grade's runs do not enter,
and the other levels, whose runs did not change. The release run repeats all.
