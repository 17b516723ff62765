# Klatovy-CMA: coincidence matrix accumulator

`cma` is the photon-pair coincidence matrix accumulator of a 64x64 SPAD imager,
in sky130 (sky130_fd_sc_hd with nine kit SRAMs) at 80 MHz at ss, 1.60 V,
100 C. It takes two time tags per cycle from the TDC readout datapath, pairs
the hits of a 16x8 region of interest within an arrival-time window, adds
+2 for each pair in a frame and -1 for each pair with the previous frame into
8,128 saturating 16-bit counters in eight SRAM banks, counts per-pixel
singles, and streams the matrix and singles out with clear-on-read.

![Routed layout of the ECO](runs/eco.png)

The block comes as six databases with the same outline and pins: the
frozen design, signed off with the installed kit; the ECO that absorbs the
kit update (banned delay and size-1 clock cells, 15% more capacitance on met1
to met3), with the same logic, signed off with the updated kit against the
same limits; the frame counter, revision 0x434D4102, which adds the
register FRAMES to the ECO by a functional ECO under the updated kit; the
tape-out base, the frame counter with 500 spare cells in its free rows; and
revision 0x434D4103, which adds STATUS.PENDING and a new ID to the base by a
metal-only ECO on its spare cells; and the 100 MHz grade `cma_fast`, revision
0x434D4103 laid out afresh at 10 ns under the updated kit, for the chip's
product grade that runs the shared clock root at 100 MHz.
The frozen design and the ECO are released as version 1.0: one `make signoff
SIGNOFF_ARGS=--release` run from a clean clone of commit bdd3441, with the
locked limits beside it (run r10, `runs/r10-release.rst`), rebuilt both
levels to GDS with their views and gave SIGNOFF PASS for `cma` (30 checks) and
`cma_eco` (31 checks) under the release bars, with the lock check passed and
every own check passed. The first three are released as version 1.1: the same
command from a clean clone of commit 1499f10 (run r12,
`runs/r12-release.rst`) gave SIGNOFF PASS for `cma` (30 checks), `cma_eco`
(31) and `cma_frames` (31) under the release bars, and every own check passed.
All five are released as version 1.2: the same command from a clean clone of
commit 0a4572d (run r15, `runs/r15-release.rst`) gave SIGNOFF PASS for `cma`
(30 checks), `cma_eco`, `cma_frames`, `cma_spare` and `cma_metal` (31 each)
under the release bars, with the lock and record checks passed at every
level, and every own check passed. All six, the 100 MHz grade `cma_fast`
with them, are released as version 1.3 from commit f17f583 (run r19,
`runs/r19-release.rst`): every level gave SIGNOFF PASS under the release bars
(`cma` 30 checks, the others 31) and every own check passed but one,
`check-views`, which misses six hold arcs of the grade's timing views. The
sign-off of four levels was run a second time in the same clone, two at a
time, after three side by side ran out of memory.

## Targets and results

The RTL is frozen at commit 86c9993 and the outline at 3655.68 x 1827.84 um.
The frozen design's and the ECO's figures are those of run r10, the release
run of commit bdd3441: its record check matched each figure recorded in
`runs/signoff.csv`, and its routed DEFs are byte for byte those of the runs
that first measured them (r06 for the frozen design, r08 for the ECO, whose
records give the detail). Run r12 repeated both layouts byte for byte. The
frame counter's figures are those of run r12, the release run of commit
1499f10, whose layout is byte for byte that of r11's last trial. The figures
of the tape-out base and revision 0x434D4103 are those of run r15, the release
run of commit 0a4572d, whose layouts are byte for byte those of runs r13 and
r14, and r15 repeated the three earlier layouts byte for byte. The figures
of the layout before the ECO under the updated kit are in run r07. The
100 MHz grade's figures are those of run r18, its sign-off in the working
build of commit 3c5e384's sources; its routed DEF repeated byte for byte in a
second build and in run r19, the release run of commit f17f583, whose record
check matched r18's figures under the release bars.

| Target | Specification | Frozen design (r10) | ECO (r10) | Frame counter (r12) | Tape-out base (r15) | Revision 0x434D4103 (r15) | 100 MHz grade `cma_fast` (r18, r19) | State |
|---|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS, 30 checks passed, against the grade's locked limits; SIGNOFF PASS at the release bars, 31 checks passed (r19) | met |
| Setup, func, ss / tt / ff | no negative slack, 5% OCV | +0.217 / +1.120 / +1.483 ns | +0.239 / +1.117 / +1.462 ns | +0.235 / +1.121 / +1.464 ns | +0.234 / +1.121 / +1.464 ns | +0.234 / +1.121 / +1.464 ns | +0.073 / +0.817 / +1.103 ns at 10 ns | met |
| Setup, shift, ss / tt / ff | no negative slack | +0.405 / +1.401 / +1.808 ns | +0.366 / +1.380 / +1.793 ns | +0.370 / +1.384 / +1.791 ns | +0.369 / +1.384 / +1.791 ns | +0.370 / +1.384 / +1.791 ns | +0.146 / +1.256 / +1.715 ns | met |
| Hold, func, ss / tt / ff | no negative slack | +0.454 / +0.191 / +0.095 ns | +0.457 / +0.192 / +0.100 ns | +0.428 / +0.174 / +0.091 ns | +0.428 / +0.174 / +0.091 ns | +0.428 / +0.174 / +0.091 ns | +0.373 / +0.169 / +0.084 ns | met |
| Hold, shift, ss / tt / ff | no negative slack | +0.410 / +0.191 / +0.095 ns | +0.360 / +0.192 / +0.100 ns | +0.358 / +0.174 / +0.091 ns | +0.364 / +0.174 / +0.091 ns | +0.363 / +0.174 / +0.091 ns | +0.373 / +0.169 / +0.084 ns | met |
| Core clock insertion delay, plain late latency, SRAM clock pins included | 3.5 ns at every corner | 3.199 / 1.797 / 1.222 ns at ss / tt / ff (derated 3.359 at ss) | 3.367 / 1.895 / 1.281 ns (derated 3.536 at ss) | 3.373 / 1.900 / 1.284 ns (`make own-checks-frames`) | 3.373 / 1.900 / 1.284 ns (`make own-checks-spare`) | 3.373 / 1.900 / 1.284 ns (`make own-checks-metal`) | 3.468 / 1.962 / 1.323 ns (`make check-clocks`, own check) | met |
| Port-register skew, func, ss | 0.5 ns | 0.459 ns | 0.452 ns | 0.445 ns | 0.445 ns | 0.445 ns | 0.426 ns | met |
| Static IR drop | 3% per rail | 0.48% VDD, 0.46% VSS | 0.48% VDD, 0.46% VSS | 0.48% VDD, 0.46% VSS | 0.48% VDD, 0.46% VSS | 0.48% VDD, 0.46% VSS | 0.60% VDD, 0.58% VSS (SRAMs at 7.5 mW each) | met (SRAM power is the specification's 6 mW estimate) |
| DRC, LVS, routing, antennas | none | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | met |
| Banned cells of the kit update | none | none | none (`make check-eco`) | none (`make check-frames`) | none: the spares are of allowed types | none: no cell added | none (`make check-fast-layout`) | met |
| Changed standard cells | under 8% (ECO), under 2% (frame counter) | | 18 of 29,902 (0.06%): 16 added, 2 resized | 424 of 29,918 (1.42%): 345 added, 76 removed, 3 moved | 500 spares added (469 counted by sign-off, the 31 diodes as physical cells); no cell of the frame counter changed (sign-off `frozen`: logic and placement) | 0 added, removed, resized or moved (goal `base_cells_changed` = 0); 36 spares connected, 72 nets rerouted (run r14) | a new layout: 21,562 cells synthesized, 33,541 standard cells in the layout | met |
| Spare cells | about 1.5% of the frame counter's cells, in islands as the specification's table, inputs tied, outputs open | | | | 500 (1.7%) in 43 islands, as the table (`make check-spares`) | 36 used, 421 left, every other spare still tied and open (`make check-metal-spares`) | the tape-out base's 500 in 43 islands, by its script (`make check-fast-spares`) | met; 500 against about 450, for the reason in run r13 |
| Outline, macros, pins, pin order | unchanged | 3655.68 x 1827.84 um, aspect 2.000 | unchanged (sign-off `frozen`, `make check-eco`) | unchanged (sign-off `frozen`, `make check-frames`) | unchanged (sign-off `frozen`) | unchanged, base layers too (sign-off `frozen`) | those of `cma_spare` (sign-off `frozen`: pins, pin order, outline; SRAMs in place, `make check-fast-layout`) | met |
| Equivalence | to the frozen netlist (ECO), to the patched RTL (frame counter) | | 4,699 registers paired, both modes (`make check-eco-equiv`) | proved equal to the patched RTL (sign-off `equiv`, `rtl`); equal to the ECO in mode func with reads of ID and FRAMES masked, by simulation (`make check-frames-compare`) and, since r15, by proof (`make check-frames-proof`) | proved equal to the frame counter's synthesis (sign-off `equiv`, `rtl`) | proved equal to the patched RTL (sign-off `equiv`, `rtl`); equal to the base in mode func with reads of ID and STATUS masked, by proof (`make check-metal-proof`) | proved equal to the patched RTL (sign-off `equiv`, `rtl`); the counter step equal to the released one on every value (`make check-fast-step`) | met; both masked comparisons are proofs since r15, and the frame counter's is also run as a one-seed simulation |
| Worst functional setup path by class, func, ss | no negative slack | SRAM write inputs +0.545 ns, register to register +0.860 ns, SRAM read +4.591 ns (`make path-classes`) | SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read +4.564 ns | SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read +4.564 ns | SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read +4.564 ns | SRAM write inputs +0.380 ns, register to register +0.765 ns, SRAM read +4.565 ns | scan ports +0.073 ns, register to register +0.227 ns, SRAM write inputs +0.662 ns, SRAM read +3.004 ns (r18) | met |
| Throughput, 16-hit frames | at least 4 bin updates per cycle | 6.11 updates per cycle | same RTL | 6.11 updates per cycle | 6.11 updates per cycle | 6.11 updates per cycle | 6.09 updates per cycle at 10 ns | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches | same RTL | 99.3% of lines, 98.1% of branches | 99.3% of lines, 98.1% of branches | 99.3% of lines, 98.1% of branches | 99.3% of lines, 98.1% of branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20) | same RTL | 93.3% (28 of 30), 100% (20 of 20) | 93.3% (28 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | 96.7% (29 of 30), 100% (20 of 20) | met, 2 survivors listed in `tb/README.rst` |
| Scan shift through every chain | each chain shifts | 8 chains: 7 of 632 flops on clk, 98 on reg_clk | the same 8 chains | chains 0, 1, 3 to 6 of 637 flops, chain 2 of 636, chain 7 of 98 | the frame counter's chains; the 20 spare flops on none | the frame counter's chains | 8 chains: 637 flops (chain 6: 636), 98 on reg_clk | met |
| No unknown control output after reset | none, four-state | 12 of 12 on RTL and netlist | 12 of 12 | 12 of 12 on the patched RTL and netlist | 12 of 12 | 12 of 12 on the patched RTL and netlist | 12 of 12 on the grade's RTL and netlist | met |
| Setup margin of wire-dominated paths | 10% of the period | 30.4% under the update (`make wire-margin`, r07) | | |  |  |  | met |
| Hand-off views | built and checked | 156 view checks passed (`make check-views`) | same | 234 view checks passed for the three levels | 390 view checks passed for the five levels | same | 462 of 468 view checks passed (r19): 6 tag_valid hold arcs of the grade 0.019 to 0.091 ns off (5 in r18) | met for the five released levels; open for `cma_fast`: 6 of its 78 view checks miss (the router's timer against sign-off's on one cell arc, `tools/README.rst`) |
| Cells | about 34,000 (estimate) | 19,574 at HITS_PER_FRAME = 24 (r03) | same | 19,780 synthesized | the frame counter's 19,780, and 500 spares | 19,769 synthesized | 21,562 synthesized at 10 ns | nearest value in 12 to 24 |

The insertion-delay limit holds the plain latency, without the 5% OCV derate,
as the specification explains in its section Clock tree. The derated figure
of the ECO at ss, 3.536 ns, is above 3.5 ns and is given for information.

## Building

You need the installed tools of the machine (see [tools/](tools/README.rst)
for the four tools of the flow, their versions and which step each runs),
OpenROAD, Verilator, KLayout, and the sign-off command `signoff`, which judges
the design and is the only source of a sign-off verdict. The kit is sky130A
under `$PDK_ROOT`.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage`, the flow through placement (`make place`), the equivalence check
of the placed netlist (`make equiv`), the early sign-off of the placed layout
(`make early`), the floorplan and scan check with its bad-input case
(`make check-floorplan check-floorplan-fault`), and the check of the kit
update's copies with its bad-input cases (`make check-kit check-kit-fault`).
Two more sign-off steps run `design`, `bench` and `coverage` on the frame
counter's patched copy (`signoff/cma_frames.toml`) and on that of revision
0x434D4103 (`signoff/cma_metal.toml`), so that their patches apply and their
testbenches pass, and a third runs `lock`, `design`, `bench` and `coverage` on
the 100 MHz grade's copy (`signoff/cma_fast.toml`), whose bench runs at 10 ns;
the grade's counter-step bench with its bad input (`make check-fast-step
check-fast-step-fault`) follows. These are thirteen steps, 17 minutes in a
clean clone; the last line counts those that passed, and the first failure
stops the run and names the step.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the frozen flow stage by stage, each saving its database under `build/cma/`; `make` alone runs them all to GDS |
| `make kit` | the kit update's run-time copies of the kit's views under `build/cma/kit` |
| `make eco`, `make eco-finish` | the ECO on the frozen routed database, and its GDS and picture |
| `make views` | the hand-off views of the six databases under `build/cma/views` (see `doc/integration.rst`) |
| `make signoff` | the six levels to GDS and their views, the sign-off command on `signoff/cma.toml`, `signoff/cma_eco.toml`, `signoff/cma_frames.toml`, `signoff/cma_spare.toml`, `signoff/cma_metal.toml` and `signoff/cma_fast.toml` two at a time on seven cores each, every own check and the path classes (the builds take about 30 minutes; the sign-off of four levels two at a time took 74 minutes in run r19, so about 2 h 20 min for the six, not yet run end to end at two at a time) |
| `make own-checks`, `make own-checks-eco` | scan shift, four-state outputs and insertion delay, and for the ECO also the comparison with the frozen layout and the equivalence with its netlist (see `tests/README.rst`) |
| `make check-views`, `make check-sources`, `make wire-margin` | the checks of the views, of the supply feed points and of the wire margin |
| `make frames-sources`, `make eco-frames`, `make eco-frames-finish` | the frame counter of revision 0x434D4102: the patched copies and their design description, the functional ECO on the ECO's routed database, and its GDS and picture |
| `make own-checks-frames` | the frame counter's own checks: layout against the ECO's, the comparison with the ECO's netlist by simulation and by the masked proof, the counter's saturation, scan shift, four-state outputs and insertion delay |
| `make spare`, `make spare-finish` | the tape-out base: spare cells on the frame counter's routed database, and its GDS and picture |
| `make metal-sources`, `make metal-patch`, `make eco-metal`, `make eco-metal-finish` | revision 0x434D4103: the patched copies, the patch mapped onto the spares, the metal-only ECO on the base, and its GDS and pictures |
| `make own-checks-spare`, `make own-checks-metal` | the spare inventory against the specification's table; the spares used and left and the masked proof against the base; scan shift, four-state outputs and insertion delay for both |
| `make fast-sources`, `make fast-synth` to `make fast-route`, `make fast`, `make fast-finish` | the 100 MHz grade: the copy with the three revisions' patches, the frozen stages in `build/cma/fast` at 10 ns under the updated kit, each saving its database, the spare islands, and its GDS and pictures |
| `make fast-trial`, `make fast-classes` | the trial of revision 0x434D4103's RTL at 10 ns, and the grade's placed path classes with their failing endpoints |
| `make own-checks-fast` | the grade's own checks: floorplan and scan targets, layout against the base, spare inventory, counter step, prefix structure, scan shift, four-state outputs and insertion delay |
| `make path-classes` | after a sign-off run, the worst path of each class in mode func (setup at ss, hold at ff) for the six levels, timed on sign-off's own parasitics, as report lines and a table in `build/cma/paths` |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the slice and the register handshake |

Every check that the project writes has a `-fault` target that feeds it a bad
input and requires the failure. Make `build/` a link to a folder outside the
checkout if you want results to survive a clean clone. Every stage is redone
when the content of its inputs changes.

## Revision 0x434D4102

Revision 0x434D4102 adds the frame counter FRAMES at 0x18 as a functional ECO
on the ECO's routed database, signed off as a third level, `cma_frames`, while
the frozen design and the ECO stay as released and rebuild unchanged. The RTL
and testbench changes are patches in `eco/frames`; the specification's
section Frame counter gives the method, run r11 the trials and run r12 the
sign-off. Its layout is in `runs/frames.png`.

## The tape-out base and revision 0x434D4103

The tape-out base `cma_spare` is the frame counter's routed database with 500
spare cells in 43 islands, every input tied low and every output open; no
other cell moved (run r13, which also sized the inventory by a trial mapping).
Tape it out if you want to fix the block later in metal alone. Revision
0x434D4103, `cma_metal`, is such a fix: STATUS bit 4, PENDING, reads 1 while a
written REGION or WINDOW is not yet in effect, and ID reads 0x434D4103. Its
RTL and testbench changes are patches in `eco/metal`, its logic is mapped onto
36 of the spares, and only connections and wires changed (run r14). The
specification's sections Spare cells and Metal-only changes give the method,
and the integration notes the steps of a further change. Its layout is in
`runs/metal.png`, and the spares and the new nets in `runs/metal_spares.png`.

## The 100 MHz grade

`cma_fast` is revision 0x434D4103 with its function, register map, ID and
ports as released, implemented afresh at 10 ns at ss under the updated kit,
with the released outline, pins, pin order and macros, full scan, clock
gating and the tape-out base's spare islands. Its RTL adds one patch,
`eco/fast/rtl.patch`, on top of the two revisions': the counter step of the
bank slices as a parallel-prefix increment and decrement whose levels
synthesis keeps. The flow is the frozen design's, run in `build/cma/fast`
with the grade's constraints (`constraints/cma_fast_*.sdc`), the released
core width and pins, chain heads without reset and near the mean clock
arrival, kept port buffers and a clock trunk at 1.5 times the width. Run r16
is the trial at 10 ns, run r17 each change with its figures, and run r18 the
sign-off against revision 0x434D4103 at 12.5 ns. The specification's section
100 MHz grade gives the budgets and the step, the integration notes what
differs for the chip. Its layout is in `runs/fast.png`.

![Routed layout of the 100 MHz grade](runs/fast.png)

## Release 1.3

Release 1.3 is the commit that adds the record of run r19 (tagged v1.3). It
holds the six databases, the five of release 1.2 byte for byte and the
100 MHz grade `cma_fast`, each with its GDS and views, all built by `make
signoff`. The release run r19 built commit f17f583 and signed the six levels
off under the release bars; the release commit differs from f17f583 only in
`runs/` and this README. Not signed off in full: `check-views` fails on six
hold arcs of the grade's timing views (open items). The earlier releases'
commits and figures stay as they are.

## Release 1.2

Release 1.2 is commit 6b7cc08 (`git checkout 6b7cc08`; it is also tagged v1.2
where the tags were fetched), which adds the record of run r15.
It holds the five databases, the frozen design, the ECO for the kit update,
the frame counter, the tape-out base `cma_spare` and revision 0x434D4103
`cma_metal`, each with the same views as in release 1.0, all built by `make
signoff`. The release run r15 built commit 0a4572d and signed the five levels
off under the release bars. The release commit differs from 0a4572d only in
`runs/` and this README. The earlier releases' commits and figures stay as
they are.

## Release 1.1

Release 1.1 is commit a3a9ca3 (`git checkout a3a9ca3`; it is also tagged v1.1
where the tags were fetched). It holds the three databases, the frozen design,
the ECO for the kit update and the frame counter, each with the same views as
in release 1.0, all built by `make signoff`. The release run r12 built commit
1499f10 and signed the three levels off under the release bars. Commit a3a9ca3
adds that run's record and differs from 1499f10 only in `runs/` and this
README. Release 1.0's commit and figures stay as they are.

## Release 1.0

Release 1.0 is commit 31f725c (`git checkout 31f725c`; it is also tagged v1.0
where the tags were fetched). It holds the frozen design and the ECO for the kit
update, each as a routed database and GDS with its LEF abstract, timing models
at ss, tt and ff, netlists with and without supplies, DEF, SPEF of each corner,
SDC of both modes and the pin-order file, all built by `make signoff` (the
views by `make views`, described in `doc/integration.rst`). The release run
r10 built commit bdd3441 and signed both levels off under the release bars.
Commit 31f725c adds that run's record and differs from bdd3441 only in `runs/`
and this README. The open items below stand for the
release.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the
  derivation of the main sizes and margins, the kit update, the ECO and the
  RTL freeze.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: the hand-off guide for the chip team.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- The 100 MHz grade's timing views: the hold constraints of tag_valid stand
  0.019 to 0.091 ns above sign-off's timing of the layout at the three
  corners (run r19; six arcs, five in run r18),
  because the router's timer, which writes the views, takes the rising output
  of an o22ai_2 on that path at about half the delay of the cell's Liberty
  table (the cell has no conditional arcs); `make check-views` fails on
  those 6 of 468 items, and the views are the more pessimistic side. The open
  timer's own models were tried and met the layout's timing less well.
- The grade's scan-port class has the least room: +0.073 ns at ss and
  +0.092 ns hold at ff, between the chain heads' clocks and the mean arrival
  that the scan budget counts from (run r18).

- Two mutants survive that no port can show (a clock gate held open and a
  queue entry that loads every cycle); `tb/README.rst` gives the reasons.
- The SRAMs have typical timing views only, so paths through them and the
  power and IR figures are estimates, as the sign-off notes say.
- The cell count is 19,574 against the estimate of about 34,000, at the
  largest accepted HITS_PER_FRAME; no logic was added to reach it.
- Metal fill is not added: the rows carry filler cells only.
- The timing models are for mode func only; scan shift is left to the
  netlist, the SPEF and the shift SDC.
- The masked comparisons are one-step proofs by register correspondence
  (`tests/masked_proof.py`): the frame counter against the ECO, with its 34
  new registers free, and revision 0x434D4103 against the tape-out base, both
  proved in about 20 s (`make check-frames-proof`, `make check-metal-proof`).
  A one-step proof from a common state of the paired registers says nothing
  of reset, of scan mode or of the crossings' timing; those rest on sign-off's
  equivalence, RTL and crossing checks and on the scan and four-state checks.
  The equivalence checker could not state the comparison itself, so the script
  builds it and hands it only the combinational points (see
  [tools/](tools/README.rst)). The frame counter's simulated comparison of one
  seed (`make check-frames-compare`) stays beside the proof.
- The spare inventory has 500 cells against the plan's about 450, because the
  trial mapping needed the west group to reach the window registers at
  x 1.2 mm and a third buffer in each west island (run r13).
- An antenna fault that bridging to a higher layer leaves stops the
  metal-only ECO, and a spare diode must then be named in the patch by hand;
  revision 0x434D4103 had no antenna fault, so that path has not been used.
- The testbench's run `frames` finds no sweep phase at 10 or 15 ns with some
  seeds and then fails; sign-off runs it at 12.5 ns (`tb/README.rst`).
- FRAMES at 0xFFFFFFFF is reached only in the unit bench of the register
  file; the testbench leaves the saturation branches of FRAMES and EXCESS
  uncovered.
