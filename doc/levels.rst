Coincidence matrix accumulator: levels
======================================

The block is built as seven levels, each with its own sign-off configuration
under ``signoff/``. The RTL is frozen at commit 86c9993 and the outline at
3655.68 x 1827.84 um (aspect 2.000). Every level but the last keeps that
outline, the pins, the pin order and the SRAM macros.

===============  ==========================================  =============  ===================
Level            Contents                                    Kit            Figures
===============  ==========================================  =============  ===================
``cma``          frozen design                               installed      run r10
``cma_eco``      ECO for the kit update, same logic          updated        run r10
``cma_frames``   revision 0x434D4102, register FRAMES        updated        run r12
``cma_spare``    tape-out base, 500 spare cells              updated        run r15
``cma_metal``    revision 0x434D4103, metal-only ECO         updated        run r15
``cma_fast``     100 MHz grade of revision 0x434D4103        updated        runs r18, r19, r22
``cma_compact``  revision 0x434D4103 in a 3,200 x 1,600 um   updated        runs r21, r24, r28, r31
                 slot
===============  ==========================================  =============  ===================

Where the figures come from
---------------------------

The frozen design's and the ECO's figures are those of run r10, the release
run of commit bdd3441. Its record check matched each figure recorded in
``runs/signoff.csv``, and its routed DEFs are byte for byte those of the runs
that first measured them (r06 for the frozen design, r08 for the ECO, whose
records give the detail). Run r12 repeated both layouts byte for byte. The
frame counter's figures are those of run r12, the release run of commit
1499f10, whose layout is byte for byte that of the last trial of run r11. The
figures of the tape-out base and revision 0x434D4103 are those of run r15, the
release run of commit 0a4572d, whose layouts are byte for byte those of runs
r13 and r14, and r15 repeated the three earlier layouts byte for byte. The
figures of the frozen layout under the updated kit, before the ECO, are in run
r07.

The 100 MHz grade's figures are those of run r18, its sign-off in the working
build of the sources of commit 3c5e384. Its routed DEF repeated byte for byte
in a second build and in run r19, the release run of commit f17f583, whose
record check matched the figures of r18 under the release bars. Its timing
views' figures are those of run r22, which wrote them again from the same
layout.

The compact level's figures are those of run r21, its sign-off in the working
build. Its routed DEF repeated byte for byte in run r23, in run r24, the
release run of commit 2857921, in run r28, the release run of commit
f8786b4, and in run r31, the release run of commit a46524a, whose record
checks matched the figures of r21 under the release bars. Runs r28 and r31
repeated every level's DEF byte for byte, and their record checks matched
each level's recorded figures.

Timing is given at ss / tt / ff. The insertion-delay limit holds the plain
latency, without the 5% OCV derate, as the specification explains in its
section Clock tree. The ECO's derated figure at ss, 3.536 ns, is above 3.5 ns
and is given for information.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Specification
     - State
   * - Sign-off verdict
     - SIGNOFF PASS
     - met
   * - Setup, func, ss / tt / ff
     - no negative slack, 5% OCV
     - met
   * - Setup, shift, ss / tt / ff
     - no negative slack
     - met
   * - Hold, func and shift, ss / tt / ff
     - no negative slack
     - met
   * - Core clock insertion delay, plain late latency, SRAM clock pins
       included
     - 3.5 ns at every corner
     - met
   * - Port-register skew, func, ss
     - 0.5 ns
     - met
   * - Static IR drop
     - 3% per rail
     - met, at sign-off's power, in which each SRAM counts with its kit
       Liberty's clock power and the specification's 6 mW besides (section
       Power)
   * - DRC, LVS, routing, antennas
     - none
     - met
   * - Banned cells of the kit update
     - none
     - met
   * - Changed standard cells
     - under 8% (ECO), under 2% (frame counter)
     - met
   * - Spare cells
     - about 1.5% of the frame counter's cells, in islands as the
       specification's table, inputs tied, outputs open
     - met, with 500 against about 450 for the reason given in run r13
   * - Outline, macros, pins, pin order
     - unchanged
     - met
   * - Equivalence
     - to the frozen netlist (ECO), to the patched RTL (frame counter)
     - met. Both masked comparisons are proofs since run r15, and the frame
       counter's is also run as a one-seed simulation.
   * - Worst functional setup path by class, func, ss
     - no negative slack
     - met
   * - Throughput, 16-hit frames
     - at least 4 bin updates per cycle
     - met
   * - Coverage
     - 90% of lines and branches
     - met
   * - Mutants
     - 85% of 30, 70% of the 20 in control
     - met, with the 2 survivors listed in the testbench notes
   * - Scan shift through every chain
     - each chain shifts
     - met
   * - No unknown control output after reset
     - none, four-state
     - met
   * - Setup margin of wire-dominated paths
     - 10% of the period
     - met
   * - Hand-off views
     - built and checked
     - met. Every level has timing models of mode func and mode shift since
       run r25, where all 1,680 view checks of the seven levels passed (240
       each), the models of mode shift within 0.0054 ns of the layouts'
       timing; runs r28 and r31, the release runs of releases 1.5 and 1.6,
       repeated the 1,680 with the same largest difference. The 78 view checks of ``cma_fast`` pass since run r22. In
       release 1.3 (run r19) 6 of them missed, because the router's timer and
       sign-off's disagreed on one cell arc (see the tools notes).
   * - Cells
     - about 34,000 (estimate)
     - the nearest value in the accepted range 12 to 24 of HITS_PER_FRAME

The compact level's figures are in its own section below.

Frozen design and ECO
---------------------

The frozen design ``cma`` is signed off with the installed kit. The ECO
``cma_eco`` absorbs the kit update, which bans the delay cells and the size-1
clock cells and adds 15% capacitance on met1 to met3. It keeps the logic and
is signed off with the updated kit against the same limits. The
specification's sections Kit update and ECO give the method. Run r07 times the
frozen layout under the update, and run r08 records the ECO. The ECO's layout
is in ``runs/eco.png``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Target
     - ``cma`` (r10)
     - ``cma_eco`` (r10)
   * - Sign-off verdict
     - SIGNOFF PASS at the release bars, 30 checks passed
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Setup, func
     - +0.217 / +1.120 / +1.483 ns
     - +0.239 / +1.117 / +1.462 ns
   * - Setup, shift
     - +0.405 / +1.401 / +1.808 ns
     - +0.366 / +1.380 / +1.793 ns
   * - Hold, func
     - +0.454 / +0.191 / +0.095 ns
     - +0.457 / +0.192 / +0.100 ns
   * - Hold, shift
     - +0.410 / +0.191 / +0.095 ns
     - +0.360 / +0.192 / +0.100 ns
   * - Insertion delay
     - 3.199 / 1.797 / 1.222 ns (derated 3.359 ns at ss)
     - 3.367 / 1.895 / 1.281 ns (derated 3.536 ns at ss)
   * - Port-register skew
     - 0.459 ns
     - 0.452 ns
   * - Static IR drop
     - 0.48% VDD, 0.46% VSS
     - 0.48% VDD, 0.46% VSS
   * - DRC, LVS, routing, antennas
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
   * - Banned cells
     - none
     - none (``make check-eco``)
   * - Changed standard cells
     - not applicable
     - 18 of 29,902 (0.06%), 16 added and 2 resized
   * - Outline, macros, pins
     - 3655.68 x 1827.84 um, aspect 2.000
     - unchanged (sign-off ``frozen``, ``make check-eco``)
   * - Equivalence
     - not applicable
     - 4,699 registers paired, both modes (``make check-eco-equiv``)
   * - Worst setup path by class
     - SRAM write inputs +0.545 ns, register to register +0.860 ns, SRAM read
       +4.591 ns (``make path-classes``)
     - SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read
       +4.564 ns
   * - Throughput
     - 6.11 updates per cycle
     - same RTL
   * - Coverage
     - 99.6% of lines, 98.5% of branches
     - same RTL
   * - Mutants
     - 93.3% (28 of 30), 100% (20 of 20)
     - same RTL
   * - Scan chains
     - 8 chains, 7 of 632 flops on clk and 1 of 98 on reg_clk
     - the same 8 chains
   * - Control outputs after reset
     - 12 of 12 known on the RTL and the netlist
     - 12 of 12 known
   * - Wire-dominated setup margin
     - 30.4% under the update (``make wire-margin``, run r07)
     - not applicable
   * - Hand-off views
     - 156 view checks passed for both levels (``make check-views``)
     - the same
   * - Cells
     - 19,574 at HITS_PER_FRAME = 24 (run r03)
     - same RTL

The wire margin compares the frozen layout's paths with the installed kit and
with the update, so it is measured on the frozen layout alone.

Revision 0x434D4102
-------------------

Revision 0x434D4102 adds the frame counter FRAMES at 0x18 as a functional ECO
on the ECO's routed database. It is signed off as a third level,
``cma_frames``, while the frozen design and the ECO stay as released and
rebuild unchanged. The RTL and testbench changes are patches in
``eco/frames``. The specification's section Frame counter gives the method,
run r11 the trials and run r12 the sign-off. The layout is in
``runs/frames.png``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - ``cma_frames`` (r12)
   * - Sign-off verdict
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Setup, func
     - +0.235 / +1.121 / +1.464 ns
   * - Setup, shift
     - +0.370 / +1.384 / +1.791 ns
   * - Hold, func
     - +0.428 / +0.174 / +0.091 ns
   * - Hold, shift
     - +0.358 / +0.174 / +0.091 ns
   * - Insertion delay
     - 3.373 / 1.900 / 1.284 ns (``make own-checks-frames``)
   * - Port-register skew
     - 0.445 ns
   * - Static IR drop
     - 0.48% VDD, 0.46% VSS
   * - DRC, LVS, routing, antennas
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
   * - Banned cells
     - none (``make check-frames``)
   * - Changed standard cells
     - 424 of 29,918 (1.42%), with 345 added, 76 removed and 3 moved
   * - Outline, macros, pins
     - unchanged (sign-off ``frozen``, ``make check-frames``)
   * - Equivalence
     - proved equal to the patched RTL (sign-off ``equiv``, ``rtl``). Equal to
       the ECO in mode func with the reads of ID and FRAMES masked, by
       simulation (``make check-frames-compare``) and, since run r15, by proof
       (``make check-frames-proof``).
   * - Worst setup path by class
     - SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read
       +4.564 ns
   * - Throughput
     - 6.11 updates per cycle
   * - Coverage
     - 99.3% of lines, 98.1% of branches
   * - Mutants
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Scan chains
     - chains 0, 1 and 3 to 6 of 637 flops, chain 2 of 636, chain 7 of 98
   * - Control outputs after reset
     - 12 of 12 known on the patched RTL and the netlist
   * - Hand-off views
     - 234 view checks passed for the three levels
   * - Cells
     - 19,780 synthesized

Tape-out base and revision 0x434D4103
-------------------------------------

The tape-out base ``cma_spare`` is the frame counter's routed database with
500 spare cells in 43 islands, every input tied low and every output open. No
other cell moved (run r13, which also sized the inventory by a trial mapping).
Tape it out if you want to fix the block later in metal alone. The inventory
holds 500 cells against the plan's about 450, because the trial mapping needed
the west group to reach the window registers at x 1.2 mm and a third buffer
in each west island.

Revision 0x434D4103, ``cma_metal``, is such a fix. STATUS bit 4, PENDING,
reads 1 while a written REGION or WINDOW is not yet in effect, and ID reads
0x434D4103. Its RTL and testbench changes are patches in ``eco/metal``, its
logic is mapped onto 36 of the spares, and only connections and wires changed
(run r14). The specification's sections Spare cells and Metal-only changes
give the method, and the integration notes give the steps of a further
change. The layout is in ``runs/metal.png``, and the spares and the new nets
in ``runs/metal_spares.png``.

An antenna fault that bridging to a higher layer leaves stops the metal-only
ECO, and a spare diode must then be named in the patch by hand. Revision
0x434D4103 had no antenna fault, so that path has not been used.

The masked comparisons are one-step proofs by register correspondence
(``tests/masked_proof.py``). The frame counter is compared with the ECO, with
its 34 new registers free, and revision 0x434D4103 with the tape-out base.
Both are proved in about 20 s (``make check-frames-proof``, ``make
check-metal-proof``). A one-step proof from a common state of the paired
registers says nothing of reset, of scan mode or of the crossings' timing.
Those rest on sign-off's equivalence, RTL and crossing checks and on the scan
and four-state checks. The equivalence checker could not state the comparison
itself, so the script builds it and hands the checker only the combinational
points (see the tools notes). The frame counter's simulated comparison of one
seed (``make check-frames-compare``) stays beside the proof.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Target
     - ``cma_spare`` (r15)
     - ``cma_metal`` (r15)
   * - Sign-off verdict
     - SIGNOFF PASS at the release bars, 31 checks passed
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Setup, func
     - +0.234 / +1.121 / +1.464 ns
     - +0.234 / +1.121 / +1.464 ns
   * - Setup, shift
     - +0.369 / +1.384 / +1.791 ns
     - +0.370 / +1.384 / +1.791 ns
   * - Hold, func
     - +0.428 / +0.174 / +0.091 ns
     - +0.428 / +0.174 / +0.091 ns
   * - Hold, shift
     - +0.364 / +0.174 / +0.091 ns
     - +0.363 / +0.174 / +0.091 ns
   * - Insertion delay
     - 3.373 / 1.900 / 1.284 ns (``make own-checks-spare``)
     - 3.373 / 1.900 / 1.284 ns (``make own-checks-metal``)
   * - Port-register skew
     - 0.445 ns
     - 0.445 ns
   * - Static IR drop
     - 0.48% VDD, 0.46% VSS
     - 0.48% VDD, 0.46% VSS
   * - DRC, LVS, routing, antennas
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
   * - Banned cells
     - none, because the spares are of allowed types
     - none, because no cell was added
   * - Changed standard cells
     - 500 spares added (469 counted by sign-off, the 31 diodes as physical
       cells). No cell of the frame counter changed (sign-off ``frozen``, logic
       and placement).
     - 0 added, removed, resized or moved (goal ``base_cells_changed`` = 0).
       36 spares connected and 72 nets rerouted (run r14).
   * - Spare cells
     - 500 (1.7%) in 43 islands, as the specification's table (``make
       check-spares``)
     - 36 used and 421 left, every other spare still tied and open (``make
       check-metal-spares``)
   * - Outline, macros, pins
     - unchanged (sign-off ``frozen``)
     - unchanged, base layers too (sign-off ``frozen``)
   * - Equivalence
     - proved equal to the frame counter's synthesis (sign-off ``equiv``,
       ``rtl``)
     - proved equal to the patched RTL (sign-off ``equiv``, ``rtl``). Equal to
       the base in mode func with the reads of ID and STATUS masked, by proof
       (``make check-metal-proof``).
   * - Worst setup path by class
     - SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read
       +4.564 ns
     - SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read
       +4.565 ns
   * - Throughput
     - 6.11 updates per cycle
     - 6.11 updates per cycle
   * - Coverage
     - 99.3% of lines, 98.1% of branches
     - 99.3% of lines, 98.1% of branches
   * - Mutants
     - 93.3% (28 of 30), 100% (20 of 20)
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Scan chains
     - the frame counter's chains, with the 20 spare flops on none
     - the frame counter's chains
   * - Control outputs after reset
     - 12 of 12 known
     - 12 of 12 known on the patched RTL and the netlist
   * - Hand-off views
     - 390 view checks passed for the five levels
     - the same
   * - Cells
     - the frame counter's 19,780, and 500 spares
     - 19,769 synthesized

100 MHz grade
-------------

``cma_fast`` is revision 0x434D4103 with its function, register map, ID and
ports as released, implemented afresh at 10 ns at ss under the updated kit. It
keeps the released outline, pins, pin order and macros, full scan, clock
gating and the tape-out base's spare islands. Its RTL adds one patch,
``eco/fast/rtl.patch``, on top of the two revisions' patches. The patch
writes the counter step of the bank slices as a parallel-prefix increment and
decrement whose levels synthesis keeps.

The flow is the frozen design's, run in ``build/cma/fast`` with the grade's
constraints (``constraints/cma_fast_*.sdc``). It uses the released core width
and pins, chain heads without reset and near the mean clock arrival, kept
port buffers and a clock trunk at 1.5 times the width. Run r16 is the trial at
10 ns, run r17 records each change with its figures, and run r18 is the
sign-off, compared with revision 0x434D4103 at 12.5 ns. The specification's
section 100 MHz grade gives the budgets and the step, and the integration
notes give what differs for the chip. The layout is in ``runs/fast.png``.

The scan-port class has the least room, +0.073 ns setup at ss and +0.092 ns
hold at ff (run r18). The margin lies between the chain heads' clocks and the
mean arrival that the scan budget counts from.

The grade's timing views of release 1.3 missed six hold arcs. Their hold
constraints of tag_valid stood 0.019 to 0.091 ns above sign-off's timing of
the layout at the three corners (run r19, six arcs, against five in run r18),
and ``make check-views`` failed on those 6 of 468 items. The router's timer,
which writes the views, treated two inputs of an o22ai_2 on that path that
carry one signal as switching together, about 0.085 ns faster than the cell's
Liberty table (run r22). The grade's models are now written with the router
set to time each input on its own, as the tools notes describe, and ``make
check-views`` passes all 468 items of the six levels (run r22). The grade's
tag_valid hold arcs stand within 0.0004 ns of the layout's timing and every
arc within 0.004 ns. The released levels' views are unchanged, byte for byte.
The integration notes give the figures of release 1.3's views in their
section 100 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - ``cma_fast`` (r18, r19, r22)
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks passed, against the grade's locked limits (run
       r18). SIGNOFF PASS at the release bars, 31 checks passed (run r19).
   * - Setup, func
     - +0.073 / +0.817 / +1.103 ns at 10 ns
   * - Setup, shift
     - +0.146 / +1.256 / +1.715 ns
   * - Hold, func
     - +0.373 / +0.169 / +0.084 ns
   * - Hold, shift
     - +0.373 / +0.169 / +0.084 ns
   * - Insertion delay
     - 3.468 / 1.962 / 1.323 ns (``make check-clocks``, own check)
   * - Port-register skew
     - 0.426 ns
   * - Static IR drop
     - 0.60% VDD, 0.58% VSS, with each SRAM at its kit Liberty's clock power
       and 7.5 mW besides
   * - DRC, LVS, routing, antennas
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
   * - Banned cells
     - none (``make check-fast-layout``)
   * - Changed standard cells
     - a new layout, with 21,562 cells synthesized and 33,541 standard cells
       in the layout
   * - Spare cells
     - the tape-out base's 500 in 43 islands, placed by its script (``make
       check-fast-spares``)
   * - Outline, macros, pins
     - those of ``cma_spare`` (sign-off ``frozen`` for the pins, pin order and
       outline, ``make check-fast-layout`` for the SRAMs in place)
   * - Equivalence
     - proved equal to the patched RTL (sign-off ``equiv``, ``rtl``). The
       counter step is equal to the released one on every value (``make
       check-fast-step``).
   * - Worst setup path by class
     - scan ports +0.073 ns, register to register +0.227 ns, SRAM write inputs
       +0.662 ns, SRAM read +3.004 ns (run r18)
   * - Throughput
     - 6.09 updates per cycle at 10 ns
   * - Coverage
     - 99.3% of lines, 98.1% of branches
   * - Mutants
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Scan chains
     - 8 chains, those on clk of 637 flops (chain 6 of 636) and one of 98 on
       reg_clk
   * - Control outputs after reset
     - 12 of 12 known on the grade's RTL and netlist
   * - Hand-off views
     - 468 of 468 view checks passed for the six levels (run r22), the
       grade's tag_valid hold arcs within 0.0004 ns of the layout. In release
       1.3, 462 passed (run r19), with the grade's 6 tag_valid hold arcs 0.019
       to 0.091 ns off (5 arcs in run r18).
   * - Cells
     - 21,562 synthesized at 10 ns

Compact outline
---------------

``cma_compact`` is revision 0x434D4103 at 80 MHz in the derivative's smaller
2:1 slot of 3,200 x 1,600 um, laid out afresh under the updated kit. Its
limits are locked in ``signoff/cma_compact.limits.toml``, and every limit but
the outline is that of the released levels. The specification's section
Compact outline gives the floorplan. Run r20 is the trial to global routing,
and run r21 the full flow and its sign-off in the working build. Run r24, the
release run of version 1.4 from a clean clone of commit 2857921, built it
beside the six released levels, repeated its DEF byte for byte (4a68ca35)
and signed it off under the release bars, with a record check that matched
the 17 figures of r21. Run r28, the release run of version 1.5 from a clean
clone of commit f8786b4, did the same again, and so did run r31, the release
run of version 1.6 from a clean clone of commit a46524a.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - ``cma_compact`` (r21)
   * - Sign-off verdict
     - SIGNOFF PASS, 31 checks passed at the release bars (r24, r28, r31); 30 in
       the working build (r21)
   * - Outline
     - 3198.72 x 1599.36 um, 5.116 mm\ :sup:`2`, 2:1, within the slot
       (``make check-compact-floorplan``)
   * - Utilization at the floorplan
     - 60.3% with scan flops, at most 65%
   * - Pin order
     - that of ``cma_spare`` along each edge (sign-off ``frozen`` keeping
       pin_order, and the views' signal_order item)
   * - Setup, func
     - +0.218 / +1.122 / +1.459 ns
   * - Setup, shift
     - +0.311 / +1.357 / +1.780 ns
   * - Hold, both modes
     - +0.409 / +0.175 / +0.079 ns
   * - Insertion delay
     - 3.010 / 1.697 / 1.151 ns (``make own-checks-compact``)
   * - Port-register skew
     - 0.395 / 0.199 / 0.126 ns
   * - Static IR drop
     - 0.39% VDD, 0.37% VSS
   * - DRC, LVS, routing, antennas
     - 0 DRC, LVS clean, 0 router violations, 0 antenna violations
   * - Banned cells
     - none (``make check-compact-layout``)
   * - Spare cells
     - 500 in 43 islands at the level's own centres, as the specification's
       table (``make check-compact-spares``). The trial mapping of revision
       0x434D4103 onto them leaves 10 pins 0.01 to 0.07 ns over the slew limit
       (``make compact-mapping``, open)
   * - Equivalence
     - proved equal to the patched RTL (sign-off ``equiv``, ``rtl``)
   * - Throughput, coverage, mutants
     - 6.11 updates per cycle, 99.3% of lines and 98.1% of branches, 96.7%
       (29 of 30) and 100% (20 of 20)
   * - Scan chains, outputs after reset
     - all 8 shift, 12 of 12 known
   * - Hand-off views
     - 78 view checks passed (546 for the seven levels); with the models of
       mode shift 240 (1,680 for the seven levels, runs r25, r28 and r31)
   * - Power, wire length
     - 119.8 mW at tt on the workload (section Power), 1.763 m
   * - Cells
     - 20,053 synthesized under the updated kit, and 500 spares

Figures are at ss, tt and ff unless one figure is given. Run r21 gives the
table against revision 0x434D4103 and the worst path of each class.

Power
-----

Sign-off's power check runs the workload, the testbench's run ``+test=workload
+seed=1`` (sustained updates on 16-hit frames of uniformly random pixels), on
the level's final netlist and takes the activity of every pin from it. It
computes the power in mode func at the typical corner tt_025C_1v80 (1.80 V,
25 C), with the parasitics extracted from the layout at that corner, clk at
the level's functional period (12.5 ns, 10 ns for ``cma_fast``) and reg_clk
at 40 ns, over the whole run (306.8 us for ``cma`` and ``cma_eco``, 307.1 us
for the later levels at 80 MHz and 246.9 us for ``cma_fast``). The simulation
has no cell delays, so glitches are not counted. The figures below are those
of run r24, the release run of release 1.4, from each level's report and its
per-instance power report. Runs r28 and r31, the release runs of releases 1.5
and 1.6, printed the same tables to the last digit. In each row of the first table the four groups add
up to the total, as do internal, switching and leakage power together with
the macros' added estimate of the second table.

.. Printed by flow/power_table.py from the reports of run r24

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

All figures are in mW. In the second table, "Std. cells" is the total less
the macros, "Macro kit" the power that the kit's SRAM Liberty gives the nine
macro instances on the workload, "Macro add" what the sign-off configuration
adds to them, "Each" the specification's power of one SRAM at full activity,
and "At estimate" the standard cells with each SRAM at that estimate.

The kit's SRAM Liberty gives clk0 and clk1 an internal power with the same
value under every condition of csb and web, so it is charged on each clock
edge whether the macro is accessed or not. clk drives both clock pins of
every macro on every cycle, so each 2 kB macro draws 4.42 mW of it at 80 MHz
(5.52 mW at 100 MHz) and the 1 kB macro 3.07 mW (3.84 mW), with 0.01 to
0.03 mW of leakage and output switching besides. The kit's figure does not change with
the accesses, so it is no characterization of the macros' access power.
The locked limits have sign-off add the specification's estimate of 6 mW for
each SRAM at full activity (7.5 mW for ``cma_fast``) to each instance, on top
of the kit's figure. Sign-off's macro figure thus counts a 2 kB SRAM at about
10.4 mW (13.1 mW for the grade), more than the specification's estimate.

The block's power budget has two lines. For ``cma_metal``, revision
0x434D4103 at 80 MHz:

- Standard cells: 26.8 mW at tt on the workload, on the cell library's
  characterized power and the workload's activity.
- Macros: 92.7 mW, an estimate, as the kit's Liberty's clock power of the
  nine SRAMs (38.7 mW) and the specification's 6 mW for each (54.0 mW).

Sign-off's total is 119.5 mW. With the macros at the specification's 6 mW
each, the figure that the chip's power plan was given, the block draws
80.8 mW. The other levels' lines are in the table: 25.7 mW of standard cells
for ``cma``, 27.1 mW for ``cma_compact``, and for the 100 MHz grade 35.4 mW of
standard cells and 115.8 mW of macros, 102.9 mW with the macros at 7.5 mW
each.

The static IR drop of each level (sign-off ``ir``) is computed at sign-off's
total, with the higher macro power, so it is on the safe side of the
specification's estimate. The drop stands highest at the SRAMs' supply pins
(0.48% of VDD for ``cma_metal`` at 1.80 V).
