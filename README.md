# Klatovy-CMA: coincidence matrix accumulator

`cma` is the photon-pair coincidence matrix accumulator of a 64x64 SPAD imager,
in sky130 (sky130_fd_sc_hd with nine kit SRAMs) at 80 MHz at ss, 1.60 V,
100 C. It takes two time tags per cycle from the TDC readout datapath, pairs
the hits of a 16x8 region of interest within an arrival-time window, adds
+2 for each pair in a frame and -1 for each pair with the previous frame into
8,128 saturating 16-bit counters in eight SRAM banks, counts per-pixel
singles, and streams the matrix and singles out with clear-on-read.

The block comes as seven levels ([Levels](doc/levels.rst)). The first six
have the same outline and pins.

| Level | What it is | Release |
|---|---|---|
| `cma` | the frozen design, installed kit | 1.0 |
| `cma_eco` | the ECO for the kit update, same logic | 1.0 |
| `cma_frames` | revision 0x434D4102, FRAMES added by a functional ECO | 1.1 |
| `cma_spare` | the tape-out base, `cma_frames` with 500 spare cells | 1.2 |
| `cma_metal` | revision 0x434D4103 (STATUS.PENDING, new ID), a metal-only ECO | 1.2 |
| `cma_fast` | the 100 MHz grade of revision 0x434D4103, laid out afresh | 1.3 |
| `cma_compact` | revision 0x434D4103 at 80 MHz in a 3,200 x 1,600 um slot, laid out afresh | 1.4 |

![Routed layout of the ECO](runs/eco.png)

The other layouts are in `runs/`, such as those of the
[100 MHz grade](runs/fast.png) and the [compact level](runs/compact.png).

## Targets and results

Each cell gives the worst corner's figure and the run that measured it. The
figures are those of release 1.6 (commit e0c98f5, built from a46524a) and the runs before it. Its release run r31 repeated each level's
sign-off under the release bars, with the record check, and gave the view
checks of both modes.
[Levels](doc/levels.rst) gives every corner and the check behind each figure.

| Target | Limit | `cma` | `cma_eco` | `cma_frames` | `cma_spare` | `cma_metal` | `cma_fast` | `cma_compact` |
|---|---|---|---|---|---|---|---|---|
| Sign-off, checks passed (a) | SIGNOFF PASS | PASS, 30 (r10) | PASS, 31 (r10) | PASS, 31 (r12) | PASS, 31 (r15) | PASS, 31 (r15) | PASS, 31 (r19) | PASS, 31 (r24) |
| Setup, func, ss, ns (b) | ≥ 0, 5% OCV | +0.217 (r10) | +0.239 (r10) | +0.235 (r12) | +0.234 (r15) | +0.234 (r15) | +0.073 (r18) | +0.218 (r21) |
| Setup, shift, ss, ns | ≥ 0 | +0.405 (r10) | +0.366 (r10) | +0.370 (r12) | +0.369 (r15) | +0.370 (r15) | +0.146 (r18) | +0.311 (r21) |
| Hold, both modes, ff, ns | ≥ 0 | +0.095 (r10) | +0.100 (r10) | +0.091 (r12) | +0.091 (r15) | +0.091 (r15) | +0.084 (r18) | +0.079 (r21) |
| Insertion delay, ss, ns (c) | 3.5 | 3.199 (r10) | 3.367 (r10) | 3.373 (r12) | 3.373 (r15) | 3.373 (r15) | 3.468 (r18) | 3.010 (r21) |
| Port-register skew, ss, ns | 0.5 | 0.459 (r10) | 0.452 (r10) | 0.445 (r12) | 0.445 (r15) | 0.445 (r15) | 0.426 (r18) | 0.395 (r21) |
| IR drop, VDD (d) | 3% | 0.48% (r10) | 0.48% (r10) | 0.48% (r12) | 0.48% (r15) | 0.48% (r15) | 0.60% (r18) | 0.39% (r21) |
| DRC, LVS, routing, antenna errors | 0 | 0 (r10) | 0 (r10) | 0 (r12) | 0 (r15) | 0 (r15) | 0 (r18) | 0 (r21) |
| Banned cells of the kit update | 0 | 0 (r10) | 0 (r10) | 0 (r12) | 0 (r15) | 0 (r15) | 0 (r18) | 0 (r21) |
| Changed cells (e) | 8%, 2% | n/a | 0.06% (r10) | 1.42% (r12) | 0 (r15) | 0 (r15) | new layout | new layout |
| Spare cells (f) | about 1.5% | n/a | n/a | n/a | 1.7% (r15) | 36 used (r15) | 500 (r18) | 500 (r21) |
| Outline, macros, pins (l) | unchanged | 3655.68 x 1827.84 um (r10) | same (r10) | same (r12) | same (r15) | same (r15) | same (r18) | 3198.72 x 1599.36 um, pin order kept (r21) |
| Equivalence (g) | proved | n/a | proved (r10) | proved (r12) | proved (r15) | proved (r15) | proved (r18) | proved (r21) |
| Updates per cycle, 16-hit frames | 4 | 6.11 (r10) | same RTL | 6.11 (r12) | 6.11 (r15) | 6.11 (r15) | 6.09 (r18) | 6.11 (r21) |
| Branch coverage (h) | 90% | 98.5% (r10) | same RTL | 98.1% (r12) | 98.1% (r15) | 98.1% (r15) | 98.1% (r18) | 98.1% (r21) |
| Mutants killed, of 30 (i) | 85% | 93.3% (r10) | same RTL | 93.3% (r12) | 93.3% (r15) | 96.7% (r15) | 96.7% (r18) | 96.7% (r21) |
| Scan chains that shift | all 8 | 8 (r10) | 8 (r10) | 8 (r12) | 8 (r15) | 8 (r15) | 8 (r18) | 8 (r21) |
| Known control outputs after reset | all 12 | 12 (r10) | 12 (r10) | 12 (r12) | 12 (r15) | 12 (r15) | 12 (r18) | 12 (r21) |
| Wire-dominated setup margin (j) | 10% | 30.4% (r07) | n/a | n/a | n/a | n/a | n/a | n/a |
| Hand-off view checks, both modes | all pass | 240 (r31) | 240 (r31) | 240 (r31) | 240 (r31) | 240 (r31) | 240 (r31) | 240 (r31) |
| Cells synthesized (k) | about 34,000 | 19,574 (r03) | same RTL | 19,780 (r12) | 19,780 (r15) | 19,769 (r15) | 21,562 (r18) | 20,053 (r21) |

- (a) At the release bars, in each level's release run. The other figures of
  `cma_compact` are those of its sign-off in the working build (r21), which
  the release runs r24, r28 and r31 repeated (record check, 17 of 17). In r18 `cma_fast`
  also passed 30 checks against its own locked limits.
- (b) `cma_fast` at 10 ns, the others at 12.5 ns.
- (c) Plain late latency, SRAM clock pins included, as the specification's
  section Clock tree explains. Derated at ss, `cma` has 3.359 ns and `cma_eco`
  3.536 ns, given for information.
- (d) At sign-off's power on the workload in mode func at tt, in which each
  SRAM counts with its kit Liberty's clock power, charged on every clock edge,
  and the specification's 6 mW (7.5 mW for `cma_fast`) besides, so on the safe
  side of the estimate. The budget of `cma_metal`: standard cells 26.8 mW,
  macros 92.7 mW (estimate), 80.8 mW with each SRAM at 6 mW (r24, equal in r28 and r31;
  [Levels](doc/levels.rst), section Power, gives every level).
- (e) 8% for the ECO, 2% for the frame counter. `cma_spare`
  adds 500 spares, and `cma_metal` connects 36 of them (r14).
- (f) 500 spares in 43 islands, more than planned (open items).
- (g) `cma_eco` to the frozen netlist, `cma_spare` to the frame counter's
  synthesis, the others to their patched RTL.
- (h) Line coverage is 99.6% (`cma`) and 99.3% (later levels).
- (i) All 20 mutants in control are killed.
- (j) The margin compares the frozen layout under both kits, so only `cma`
  has a figure.
- (k) HITS_PER_FRAME = 24, the largest accepted value.
- (l) `cma_compact` has its own outline within the 3,200 x 1,600 um slot,
  the singles memory in the band and the released pin order along each edge.

## Building and testing

You need OpenROAD, Verilator, KLayout, the installed tools of the flow and the
sign-off command `signoff`, the only source of a verdict. Only a SIGNOFF PASS
is signed off. [Tools](tools/README.rst) lists the flow's tools,
their versions and the step each runs. The kit is sky130A under `$PDK_ROOT`.

The test command, run by continuous integration, is:

    make ci

It runs fourteen steps, the compact level's early sign-off among them, and
the first failure stops it and names the step. It prints each step's time: in
a clean clone of commit a18379c with an empty HOME, on a machine with nothing
else running, all fourteen passed in 1,065 s (17 min 45 s), the five sign-off
steps 98 to 217 s each and the early sign-off 101 s. The same steps took
857 s at commit e8f6cc3, and 919 s at 003be0a, on the machines of those runs;
on the machine of the first figure the release run r31 also took 11% longer
than its rehearsal r30. The dry run of 6ccf7e2 took 1,222 s with every
sign-off check 30 to 50% slower than at e8f6cc3 on the same benches, so no
step grew.

| Command | What it does |
|---|---|
| `make` | the frozen design to GDS under `build/cma/` |
| `make compact-trial`, `make compact-finish` | the compact level to global routing with its congestion map and path classes, and to GDS, in `build/cma/compact/` |
| `make signoff` | the seven levels to GDS with their views, sign-off two levels at a time, every own check, the frame-count seeds and the path classes (2 h 6 min, 1 h 46 min and 1 h 57 min from a clean clone in r28, r30 and r31) |
| `make views` | the hand-off views of the seven levels, with timing models of both modes |
| `make -f tb/bench.mk bench` | every testbench in Verilator |

Every project check has a `-fault` target that requires the failure on a bad
input. [Building and testing](doc/building.rst) gives the steps of `make ci`
and the targets of each level.

## Releases

| Release | Commit | Built from | Run | Levels | Verdict | Release run |
|---|---|---|---|---|---|---|
| 1.6 | e0c98f5 | a46524a | r31 | 1.5's; `make signoff` runs `frames` at 20 seeds and three periods | SIGNOFF PASS at seven, every own check passed | one uninterrupted run |
| 1.5 | 28385e7 | f8786b4 | r28 | 1.4's, with timing models of mode shift | SIGNOFF PASS at seven, every own check passed | one uninterrupted run |
| 1.4 | 0207a8e | 2857921 | r24 | 1.3's and `cma_compact` | SIGNOFF PASS at seven, every own check passed | one uninterrupted run |
| 1.3 | 58718e0 | f17f583 | r19 | 1.2's and `cma_fast` | SIGNOFF PASS at six; `check-views` fails on six arcs of `cma_fast` | not one uninterrupted run, as four levels were signed off a second time by hand after memory ran out |
| 1.2 | 6b7cc08 | 0a4572d | r15 | 1.1's, `cma_spare`, `cma_metal` | SIGNOFF PASS at five, every own check passed | one uninterrupted run |
| 1.1 | a3a9ca3 | 1499f10 | r12 | 1.0's and `cma_frames` | SIGNOFF PASS at three, every own check passed | one uninterrupted run |
| 1.0 | 31f725c | bdd3441 | r10 | `cma`, `cma_eco` | SIGNOFF PASS at both, every own check passed | one uninterrupted run |

Each release is built by `make signoff SIGNOFF_ARGS=--release` from a clean
clone of the built commit. The release commit adds the run's record and differs
from the built commit only in `runs/` and this README, and names the release.
[Releases](doc/releases.rst) gives the detail.

## Documents

- [Specification](doc/spec.rst): floorplan, clocking, sizes and margins, the
  kit update, the ECO and the RTL freeze
- [Interface](doc/interface.rst): the ports and registers
- [Integration notes](doc/integration.rst): the hand-off guide for the chip
- [Design review](doc/design_review.rst): the findings and the tests that
  cover them
- [Runs](runs/README.rst): the table of runs and a record of each run that
  decided something

## Open items

- In the compact outline, the trial mapping of revision 0x434D4103 onto the
  spare islands leaves 10 pins of the patch's nets 0.01 to 0.07 ns over the
  0.5 ns slew limit at ss after three island layouts (run r21, listed in
  `signoff/pending`). The tape-out base's trial ended at 0.397 ns (r13).
- The compact level's scan ports have the least room, +0.218 ns setup at ss
  (r21), after its chain heads by the west pins were clocked later to meet
  the port-register skew bound.
- Release 1.3's timing views of the 100 MHz grade were pessimistic on
  tag_valid hold by up to 0.091 ns (run r19). Releases 1.4 to 1.6 carry
  them corrected (runs r22, r24, r28 and r31).
- The grade's scan ports have the least room, +0.073 ns setup at ss and
  +0.092 ns hold at ff (r18).
- In r19 three sign-offs side by side ran out of memory, and four levels of
  release 1.3 were signed off again by hand, two at a time. Since then the
  target runs two at a time, and releases 1.4 to 1.6 each ran end to end in
  one run (r24, r28, r31).
- Two mutants survive that no port can show (a clock gate held open and a
  queue entry that loads every cycle), for the reasons the
  [Testbench](tb/README.rst) notes give.
- The SRAMs have typical timing views only, and their kit Liberty's power is
  the same whether they are accessed or not, so paths through them, the
  macros' power and the IR figures are estimates (the IR drop at sign-off's
  higher macro power).
- The cell count is 19,574 against the estimate of about 34,000. No logic
  was added to reach it.
- Metal fill is not added. The rows carry filler cells only.
- The masked comparisons of `cma_frames` and `cma_metal` against the level
  below are one-step proofs by register correspondence. They say nothing of
  reset, scan mode or the crossings' timing, which rest on sign-off's
  equivalence, RTL and crossing checks and on the scan and four-state checks.
  A script builds the comparison because the equivalence checker could not
  state it ([Tools](tools/README.rst)).
- The spare inventory has 500 cells against about 450 planned, because the
  trial mapping needed the west group to reach the window registers at
  x 1.2 mm and a third buffer in each west island (r13).
- An antenna fault that bridging to a higher layer leaves stops the
  metal-only ECO, and a spare diode must then be named in the patch by hand.
  Revision 0x434D4103 had no antenna fault, so that path has not been used.
- The grade's sign-off runs `frames` once, with seed 2, whose sweeps take the
  phase nearest a falling clk edge at 10 ns, in place of seed 1: sign-off
  takes twelve runs at most, and the grade has the frozen design's eleven.
  Seed 1 at 10 ns, with the preferred phase, runs in `make frames-seeds` on
  the RTL alone (run r29: 120 of 120 runs of both revisions at 10, 12.5 and
  15 ns passed).
- Only the register file's unit bench reaches FRAMES at 0xFFFFFFFF. The
  saturation branches of FRAMES and EXCESS stay uncovered in the testbench.
