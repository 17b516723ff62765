Runs
====

Each run that decided something has a short record beside this page. The
table gives the stage that each run reached and its figures. Timing is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates, the SRAMs derated 10%, the
clock uncertainties, scan flops and clock gates. Placed timing uses ideal
clocks. Area is the standard-cell area of the synthesized netlist. The
figures of each level at every corner, and the run that gave each, are in the
document "Coincidence matrix accumulator: levels". The releases, with the
commit and run of each, are in "Coincidence matrix accumulator: releases".

====  ==========================================  ===========  =========  =========  ==========  ========  =====  ============
Run   What changed                                Stage        WNS (ns)   TNS (ns)   Hold (ns)   Overflow  DRC    Area (um2)
====  ==========================================  ===========  =========  =========  ==========  ========  =====  ============
r01   first synthesis, H = 16                     placement    +0.217     0.000      -0.317      n/a       n/a    183,987
r02   H = 24, clock gates open in reset           placement    -0.099     -0.108     -0.295      n/a       n/a    192,878
r03   slice counters stepped by constant adds     placement    -0.039     -0.039     -0.336      n/a       n/a    197,338
r04   scan outputs gated by scan_en               placement    +0.109     0.000      -0.332      n/a       n/a    197,338
r05   clock tree, routing, whole sign-off         GDS          +0.217     0.000      +0.095      0         0      197,338
r06   clean rebuild of r05, outline goals         GDS          +0.217     0.000      +0.095      0         0      197,338
r07   r05's layout under the kit update           timing       +0.172     0.000      +0.093      n/a       n/a    197,338
r08   ECO for the kit update                      GDS          +0.239     0.000      +0.100      0         0      197,338
r09   both levels from a clean clone              GDS          +0.239     0.000      +0.100      0         0      197,338
r10   release run, both levels, release bars      GDS          +0.239     0.000      +0.100      0         0      197,338
r11   frame counter, functional ECO, 6 trials     GDS          +0.235     0.000      +0.091      0         0      199,630
r12   release run, three levels, release bars     GDS          +0.235     0.000      +0.091      0         0      199,630
r13   tape-out base, 500 spares, 7 trials         GDS          +0.234     0.000      +0.091      0         0      199,630
r14   revision 0x434D4103, metal-only ECO         GDS          +0.234     0.000      +0.091      0         0      199,414
r15   release run, five levels, release bars      GDS          +0.234     0.000      +0.091      0         0      199,414
r16   100 MHz trial of 0x434D4103 at 10 ns        placement    -0.525     -1.769     +0.268      n/a       n/a    200,680
r17   grade: prefix step, heads, pins, trunk      GDS          +0.073     0.000      +0.084      0         0      207,144
r18   grade signed off in the working build       GDS          +0.073     0.000      +0.084      0         0      207,144
r19   release run, six levels, release bars       GDS          +0.073     0.000      +0.084      0         0      207,144
r20   compact outline, trial                      global rt.   +0.174     0.000      +0.088      0         n/a    201,356
r21   compact level, chain heads, sign-off        GDS          +0.218     0.000      +0.079      0         0      201,356
r22   grade's views against its layout            views        n/a        n/a        n/a         n/a       n/a    n/a
r23   make signoff, seven levels, release bars    GDS          +0.218     0.000      +0.079      0         0      201,356
r24   release run, seven levels, release bars     GDS          +0.218     0.000      +0.079      0         0      201,356
r25   models of mode shift, power by group        views        n/a        n/a        n/a         n/a       n/a    n/a
r26   make signoff rehearsal, stopped (record)    GDS          n/a        n/a        n/a         n/a       n/a    n/a
r27   make signoff rehearsal, seven levels        GDS          +0.218     0.000      +0.079      0         0      201,356
r28   release run, seven levels, release bars     GDS          +0.218     0.000      +0.079      0         0      201,356
r29   frame-count run at 20 seeds, 3 periods      bench        n/a        n/a        n/a         n/a       n/a    n/a
r30   make signoff rehearsal, seven levels        GDS          +0.218     0.000      +0.079      0         0      201,356
r31   release run, seven levels, release bars     GDS          +0.218     0.000      +0.079      0         0      201,356
====  ==========================================  ===========  =========  =========  ==========  ========  =====  ============

WNS and TNS are for mode func. Up to r04, hold is the worst of both modes
with ideal clocks and comes from the reset removal check at the reset
synchronizers in mode shift, before the clock tree and hold repair. In r05 all
figures are the sign-off command's on the extracted layout: WNS at the slow
corner, hold the worst of both modes at every corner (at the fast corner),
overflow from global routing and DRC from the kit's deck.

From r07 on, the timing uses the kit update's Liberty and extraction rules
(``signoff/cma_eco.toml``); r09 and r10 give the ECO's figures, and the
frozen design's are those of r06, which r10 repeated. The area stays that of
the synthesized netlist, which the ECO does not change. r11 is the frame
counter (``signoff/cma_frames.toml``), with sign-off's figures of its last
trial and the area of the patched copy's synthesis, and r12 gives the frame
counter's figures. r13 is the tape-out base (``signoff/cma_spare.toml``),
whose synthesized netlist is the frame counter's, and r14 revision 0x434D4103
(``signoff/cma_metal.toml``) with the area of its patched copy's synthesis; the
spares are not in the area column. r15 gives revision 0x434D4103's figures,
the same as r14's. r16 to r18 are the 100 MHz grade (``signoff/cma_fast.toml``)
at its 10 ns period: r16's figures are placed timing with ideal clocks and the
area of revision 0x434D4103's RTL synthesized at 10 ns, r17's and r18's the
sign-off command's on the final layout with the area of the grade's synthesis.
r20 and r21 are the compact level (``signoff/cma_compact.toml``) at 12.5 ns in
its own outline: r20's figures are those of global routing after the clock
tree, with the overflow that remained, and r21's the sign-off command's, both
with the area of revision 0x434D4103's synthesis under the updated kit. r22
changed no layout. r23 and r24 repeated every level from a clean clone and
give the compact level's figures again. r25 changed no layout: it wrote the
timing models of mode shift of the layouts of r24 and split r24's power
figures by group. r26 rebuilt every level from a clean clone and failed the
record check on the group figures that r25 had added to ``signoff.csv``; it
was stopped before the compact level's sign-off, so it gives no figure. r27
repeated it from the fixed commit, passed, and gives the compact level's
figures again, as does r28, the release run of the same sources. r29 changed
no layout: it ran the testbench run ``frames`` of both revisions at 20 seeds
and three clock periods, and the grade's function checks with its new run.
r30 repeated every level from a clean clone of release 1.6's sources and gives
the compact level's figures again, as does r31, the release run of the same
sources.

``signoff.csv`` holds the main figures of r05 for ``cma``, with the aspect
ratio added after r06, those of r08 for ``cma_eco`` and those of r11's last
trial for ``cma_frames``, those of r13 for ``cma_spare``, those of r14
for ``cma_metal`` and those of r18 for ``cma_fast``, written by
``signoff run ... --record``; the sign-off command compares later runs with
it. ``power_groups.csv`` holds each level's power figures by group from
r24, printed by ``flow/power_table.py --csv`` (``make power-table``); the
record check holds the main figures alone, of which power_mw is the power
figure.

Records:

* ``r01-first-synthesis.rst``: cells by unit and the choice of HITS_PER_FRAME.
* ``r02-reset-start.rst``: a bench failure at the start of simulation and the
  clock-gate fix, with the placed timing at H = 24.
* ``r03-counter-step.rst``: the worst placed path and its RTL fix, with the
  path in ``r03-func-worst-path.txt``.
* ``r04-scan-out-gate.rst``: unknown scan outputs after reset and the gate on
  scan_en.
* ``r05-first-routed.rst``: the clock tree, routing and the whole sign-off,
  with the verdict lines in ``r05-signoff-excerpt.txt`` and the pictures
  ``final.png`` and ``clock.png``.
* ``r06-clean-rebuild.rst``: ``make signoff`` from a clean clone, with the
  verdict lines in ``r06-signoff-excerpt.txt`` and the worst paths in
  ``r06-frozen-paths.txt``.
* ``r07-kit-update.rst``: the frozen layout under the kit update, its
  violations by class, the insertion delay and the wire margin, with the worst
  paths in ``r07-update-paths.txt``.
* ``r08-eco.rst``: the ECO trials, the before-and-after table and the whole
  sign-off of the ECO, with the verdict lines in
  ``r08-eco-signoff-excerpt.txt``, the worst paths in ``r08-eco-paths.txt``
  and the picture ``eco.png``.
* ``r09-release.rst``: ``make signoff`` from a clean clone, SIGNOFF PASS at
  both levels and every own check passed, with the verdict lines in
  ``r09-signoff-excerpt.txt``.
* ``r10-release.rst``: release 1.0, ``make signoff SIGNOFF_ARGS=--release``
  from a clean clone with the locked limits beside it, SIGNOFF PASS at both
  levels with the lock check passed, the verdict lines in
  ``r10-signoff-excerpt.txt`` and the worst path of each class in
  ``r10-frozen-classes.txt`` and ``r10-eco-classes.txt``.
* ``r11-frames-eco.rst``: the frame counter's functional ECO on the ECO's
  layout, six trials with their causes and fixes, and the comparison with the
  ECO that replaced an equivalence with no answer.
* ``r12-release.rst``: release 1.1, the three levels signed off side by side
  under the release bars from a clean clone, the frame counter against the
  ECO, the verdict lines in ``r12-signoff-excerpt.txt``, the frame counter's
  worst path of each class in ``r12-frames-classes.txt`` and its picture
  ``frames.png``.
* ``r13-spare-cells.rst``: the tape-out base, seven trials of the spare
  inventory with their causes and fixes, the inventory check and the trial's
  estimates against the extracted loads.
* ``r14-metal-eco.rst``: revision 0x434D4103 by a metal-only ECO, the patch,
  the table against the base, the worst paths and the checks, with the
  pictures ``metal.png``, ``metal_spares.png`` and ``metal_spares_west.png``.
* ``r15-release.rst``: release 1.2, the five levels signed off three at a
  time under the release bars from a clean clone, after a first attempt that
  ran out of memory, with the class table of all five levels and revision
  0x434D4103's worst paths in ``r15-classes.txt``.
* ``r16-fast-trial.rst``: the trial of revision 0x434D4103's RTL at 10 ns,
  placed classes and failing endpoints against the plan, with the worst paths.
* ``r17-fast-changes.rst``: the grade's changes, each with the path or report
  that called for it and its figures before and after: the prefix step, the
  chain heads, the core width and pins, the heads' clocks, the port buffers,
  the trunk's rule and the sink clusters.
* ``r18-fast-signoff.rst``: the grade's sign-off in the working build, its
  table against revision 0x434D4103 at 12.5 ns by class, with its worst paths
  and the pictures ``fast.png`` and ``fast_clock.png``.
* ``r19-release.rst``: release 1.3, the six levels from a clean clone under
  the release bars; three sign-offs side by side ran out of memory, and the
  four without a verdict were run again two at a time in the same clone;
  ``check-views`` misses six arcs of the grade; the class table of all six
  levels in ``r19-classes.txt``.
* ``r20-compact-trial.rst``: the compact outline's trial to global routing,
  its congestion against the released floorplan's (``compact_congestion.png``)
  and its path classes at placement; no change needed.
* ``r21-compact-signoff.rst``: the compact level to GDS, the chain heads'
  clocks for the port-register skew bound, three layouts of the spare islands
  by the trial mapping, and the sign-off table against revision 0x434D4103,
  with the pictures ``compact.png`` and ``compact_clock.png``.
* ``r22-grade-views.rst``: the cause of the grade's view miss (inputs timed
  as switching together) and its fix, and why the views' extraction repeats.
* ``r23-signoff-rehearsal.rst``: ``make signoff`` of the seven levels under
  the release bars from a clean clone, end to end, with its times; the class
  table of all seven levels in ``r23-classes.txt``.
* ``r24-release.rst``: release 1.4, ``make signoff SIGNOFF_ARGS=--release``
  of the seven levels from a clean clone as one uninterrupted run, SIGNOFF PASS
  at each, every own check passed, the DEFs byte for byte, with its times; the
  class table of all seven levels in ``r24-classes.txt``.
* ``r25-shift-views-power.rst``: the timing models of mode shift of the seven
  levels and their checks, the power figures by group and the trials of the
  record check.
* ``r26-signoff-rehearsal.rst``: ``make signoff`` under the release bars from
  a clean clone, stopped after the record check failed on the power groups in
  ``signoff.csv``, and the fix.
* ``r27-signoff-rehearsal.rst``: ``make signoff`` under the release bars from
  a clean clone of release 1.5's sources, SIGNOFF PASS at the seven levels,
  every own check passed, with its times.
* ``r28-release.rst``: release 1.5, ``make signoff SIGNOFF_ARGS=--release``
  of the seven levels from a clean clone as one uninterrupted run, SIGNOFF PASS
  at each, every own check passed (``check-views`` 1,680 items), the DEFs byte
  for byte, the power tables, with its times; the class table of all seven
  levels in ``r28-classes.txt``.
* ``r29-frames-seeds.rst``: the testbench run ``frames`` of revisions
  0x434D4102 and 0x434D4103 at seeds 1 to 20 and at 10, 12.5 and 15 ns before
  and after the sweep phase's fallback, and the grade's function checks with
  ``frames`` at seed 2.
* ``r30-signoff-rehearsal.rst``: ``make signoff`` under the release bars from
  a clean clone of release 1.6's sources, SIGNOFF PASS at the seven levels,
  every own check passed, the DEFs byte for byte, with its times.
* ``r31-release.rst``: release 1.6, ``make signoff SIGNOFF_ARGS=--release``
  of the seven levels from a clean clone as one uninterrupted run, SIGNOFF PASS
  at each, every own check passed (``check-views`` 1,680 items,
  ``frames-seeds`` 120 runs), the DEFs byte for byte, the power record
  regenerated equal, with its times.
