Coincidence matrix accumulator: building and testing
====================================================

You need the installed tools of the machine, OpenROAD, Verilator, KLayout and
the sign-off command ``signoff``, which judges the design and is the only
source of a sign-off verdict. Only a SIGNOFF PASS is signed off. The tools
notes list the four tools of the flow, their versions and the step that each
runs. The kit is sky130A under ``$PDK_ROOT``.

Test command
------------

Continuous integration runs ``make ci`` through ``.ci/run``. It runs these
steps in order:

- the sign-off checks ``lock``, ``design``, ``bench``, ``mutants`` and
  ``coverage``
- the flow through placement (``make place``), the equivalence check of the
  placed netlist (``make equiv``) and the early sign-off of the placed layout
  (``make early``)
- the floorplan and scan check with its bad-input case (``make
  check-floorplan check-floorplan-fault``)
- the check of the kit update's copies with its bad-input cases (``make
  check-kit check-kit-fault``)
- the sign-off checks ``design``, ``bench`` and ``coverage`` on the frame
  counter's patched copy (``signoff/cma_frames.toml``) and on that of
  revision 0x434D4103 (``signoff/cma_metal.toml``), so that their patches
  apply and their testbenches pass
- the sign-off checks ``lock``, ``design``, ``bench`` and ``coverage`` on the
  100 MHz grade's copy (``signoff/cma_fast.toml``), whose bench runs at 10 ns
- the compact level's lock, and its constraints and taps on its placed
  layout in both modes at every corner (``make signoff-ci-compact``, an early
  sign-off), which builds the levels up to the tape-out base for its pin order
- the grade's counter-step bench with its bad input (``make check-fast-step
  check-fast-step-fault``)

These are fourteen steps. Each prints its time as it passes, and the last
line counts the steps that passed with the total; the first failure stops
the run and names the step. In clean clones with an empty HOME, on a machine
with nothing else running, they passed in 857 s at commit e8f6cc3 and in
1,065 s at commit a18379c, on the machine of release run r31. No step changed
between the two commits; each took 10 to 39% longer in the second run, as the
release run r31 took 11% longer than its rehearsal r30:

============================  =========  =========
Step                          e8f6cc3    a18379c
============================  =========  =========
``signoff-ci``                167 s      202 s
``signoff-ci-frames``         78 s       98 s
``signoff-ci-metal``          156 s      217 s
``signoff-ci-fast``           157 s      200 s
``signoff-ci-compact``        168 s      197 s
``early``                     92 s       101 s
the other eight               39 s       50 s
============================  =========  =========

``signoff-ci-compact`` builds the levels up to the tape-out base for the pin
order, so ``place`` and ``equiv`` after it find their results made.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it does
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``,
       ``make route``, ``make finish``
     - the frozen flow stage by stage, each saving its database under
       ``build/cma/``. ``make`` alone runs them all to GDS.
   * - ``make kit``
     - the kit update's run-time copies of the kit's views under
       ``build/cma/kit``
   * - ``make eco``, ``make eco-finish``
     - the ECO on the frozen routed database, and its GDS and picture
   * - ``make views``
     - the hand-off views of the seven databases under ``build/cma/views``, as
       the integration notes describe
   * - ``make signoff``
     - the seven levels to GDS and their views, the sign-off command on
       ``signoff/cma.toml``, ``signoff/cma_eco.toml``,
       ``signoff/cma_frames.toml``, ``signoff/cma_spare.toml``,
       ``signoff/cma_metal.toml``, ``signoff/cma_fast.toml`` and
       ``signoff/cma_compact.toml`` two at a time on seven cores each, every
       own check with ``make frames-seeds``, and the path classes. From a
       clean clone it took 1 h 57 min in run r31, the release run of
       release 1.6: 10 minutes of builds and views, 81 of sign-off and 27 of
       own checks, seeds and path classes (1 h 46 min in the rehearsal r30,
       2 h 6 min in run r28, before the seeds).
   * - ``make own-checks``, ``make own-checks-eco``
     - scan shift, four-state outputs and insertion delay, and for the ECO
       also the comparison with the frozen layout and the equivalence with its
       netlist, as the own checks notes describe
   * - ``make check-views``, ``make check-sources``, ``make wire-margin``
     - the checks of the views (timing models of both modes), of the supply
       feed points and of the wire margin
   * - ``make power-table RUN=rNN``
     - the power tables of the levels document and the record of the power
       groups from each level's last sign-off, with the record compared line
       for line with ``runs/power_groups.csv``
   * - ``make frames-sources``, ``make eco-frames``, ``make
       eco-frames-finish``
     - the frame counter of revision 0x434D4102: the patched copies and their
       design description, the functional ECO on the ECO's routed database,
       and its GDS and picture
   * - ``make own-checks-frames``
     - the frame counter's own checks: the layout against the ECO's, the
       comparison with the ECO's netlist by simulation and by the masked
       proof, the counter's saturation, scan shift, four-state outputs and
       insertion delay
   * - ``make spare``, ``make spare-finish``
     - the tape-out base: spare cells on the frame counter's routed database,
       and its GDS and picture
   * - ``make metal-sources``, ``make metal-patch``, ``make eco-metal``,
       ``make eco-metal-finish``
     - revision 0x434D4103: the patched copies, the patch mapped onto the
       spares, the metal-only ECO on the base, and its GDS and pictures
   * - ``make frames-seeds``, ``make frames-seeds-fault``
     - the testbench run ``frames`` on the RTL of revisions 0x434D4102 and
       0x434D4103 with seeds 1 to 20 at 10, 12.5 and 15 ns, 120 runs that
       must all pass, with the step offsets of its sweeps by period in
       ``build/cma/frames_seeds/summary.txt`` (4 minutes in run r29, in
       ``make signoff`` and not in CI);
       and the same on a bench whose fallback sweep phase never comes, which
       must fail
   * - ``make own-checks-spare``, ``make own-checks-metal``
     - the spare inventory against the specification's table, the spares
       used and left and the masked proof against the base, and scan shift,
       four-state outputs and insertion delay for both
   * - ``make fast-sources``, ``make fast-synth`` to ``make fast-route``,
       ``make fast``, ``make fast-finish``
     - the 100 MHz grade: the copy with the three revisions' patches, the
       frozen stages in ``build/cma/fast`` at 10 ns under the updated kit,
       each saving its database, the spare islands, and its GDS and pictures
   * - ``make fast-trial``, ``make fast-classes``
     - the trial of revision 0x434D4103's RTL at 10 ns, and the grade's placed
       path classes with their failing endpoints
   * - ``make own-checks-fast``
     - the grade's own checks: floorplan and scan targets, the layout against
       the base, the spare inventory, the counter step, the prefix structure,
       scan shift, four-state outputs and insertion delay
   * - ``make compact-trial``, ``make compact-classes``, ``make
       compact-global-route``
     - the compact level's trial: placement with its path classes, the clock
       tree, global routing with the congestion map of ``flow/congestion_map.py``
       and the placed picture, in ``build/cma/compact``
   * - ``make compact-synth`` to ``make compact-route``, ``make compact``,
       ``make compact-finish``
     - the compact level: the frozen stages with the level's settings
       (``flow/compact.tcl``) under the updated kit, each saving its database,
       the spare islands, and its GDS and pictures
   * - ``make compact-mapping``
     - the trial mapping of revision 0x434D4103 onto the compact outline's
       spare islands, in ``build/cma/compact_mapping``
   * - ``make own-checks-compact``, ``make own-checks-compact-faults``
     - the compact level's own checks: floorplan and scan targets in its slot,
       banned cells, the spare inventory, its feed points, the kit update,
       scan shift, four-state outputs, insertion delay and port-register
       skew, and their bad inputs
   * - ``make path-classes``
     - after a sign-off run, the worst path of each class in mode func (setup
       at ss, hold at ff) for the seven levels, timed on sign-off's own
       parasitics, as report lines and a table in ``build/cma/paths``
   * - ``make -f tb/bench.mk bench``
     - every testbench run in Verilator
   * - ``make model``
     - the Murphi models of the slice and the register handshake

Every check that the project writes has a ``-fault`` target that feeds it a
bad input and requires the failure. Every stage is redone when the content of
its inputs changes. Make ``build/`` a link to a folder outside the checkout if
you want the results to survive a clean clone.
