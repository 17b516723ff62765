# Klatovy-CMA: coincidence matrix accumulator

`cma` is the photon-pair coincidence matrix accumulator of a 64x64 SPAD imager,
in sky130 (sky130_fd_sc_hd with nine kit SRAMs) at 80 MHz at ss, 1.60 V,
100 C. It takes two time tags per cycle from the TDC readout datapath, pairs
the hits of a 16x8 region of interest within an arrival-time window, adds
+2 for each pair in a frame and -1 for each pair with the previous frame into
8,128 saturating 16-bit counters in eight SRAM banks, counts per-pixel
singles, and streams the matrix and singles out with clear-on-read.

![Routed layout](runs/final.png)

The frozen design is signed off: the whole sign-off run r05 on the routed
layout of commit 6023c9e ended in SIGNOFF PASS in both modes at every corner.
The kit update's ECO has not been made, so the hand-off as a whole is not
complete (see Open items).

## Targets and results

Figures come from run r05 (`runs/r05-first-routed.rst`), the whole sign-off
of the routed layout of commit 6023c9e, unless the row names another run. The
RTL is frozen at commit 86c9993.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | r05 | met |
| Setup, func, ss / tt / ff | no negative slack, 5% OCV | +0.217 / +1.120 / +1.483 ns, TNS 0 | r05 | met |
| Setup, shift, ss / tt / ff | no negative slack | +0.405 / +1.401 / +1.808 ns, TNS 0 | r05 | met |
| Hold, func, ss / tt / ff | no negative slack | +0.454 / +0.191 / +0.095 ns | r05 | met |
| Hold, shift, ss / tt / ff | no negative slack | +0.410 / +0.191 / +0.095 ns | r05 | met |
| Core clock insertion delay, SRAM clock pins included | 3.5 ns at every corner | 3.199 / 1.797 / 1.222 ns at ss / tt / ff | r05, `make check-clocks` | met |
| Static IR drop | 3% per rail | 0.48% VDD, 0.46% VSS, fed at the west and east met5 strap ends | r05 | met (SRAM power is the specification's 6 mW estimate) |
| DRC, LVS, routing, antennas | none | 0 DRC, LVS clean, 0 router violations, 0 antenna violations | r05 | met |
| Throughput, 16-hit frames | at least 4 bin updates per cycle | 6.11 updates per cycle | r05, bench `workload` | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.5% of branches | r05 | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 100% (20 of 20) | r05 | met, 2 survivors listed in `tb/README.rst` |
| Cells | about 34,000 (estimate) | 19,574 at HITS_PER_FRAME = 24 | r03 | nearest value in 12 to 24 |
| Outline | 2:1, long edge south, 45% | 3655.68 x 1827.84 um die, 45.0% at the floorplan, 46.7% final | r05 | met, frozen |
| Placed WNS before the clock tree | no worse than -0.625 ns | +0.109 ns func, +0.800 ns shift | r04 | met |
| Banned cells of the kit update | none | none in the final netlist | r05 | met |
| Scan shift through every chain | each chain shifts | 8 chains, 632 flops on each of 7 clk chains, 98 on reg_clk | r05, `make check-scan` | met |
| No unknown control output after reset | none, four-state | 12 of 12 on RTL and netlist | r05, `make check-xprop` | met |
| ECO for the kit update | signed off, under 8% of cells changed | not started | | open |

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
(`make early`), and the floorplan and scan check with its bad-input case
(`make check-floorplan check-floorplan-fault`).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stage by stage, each saving its database under `build/cma/`; `make` alone runs them all to GDS |
| `make signoff` | the layout to GDS, then the whole sign-off command and the own checks |
| `make own-checks` | scan shift through every chain, four-state outputs after reset, clock insertion delay (see `tests/README.rst`) |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the slice and the register handshake |

Make `build/` a link to a folder outside the checkout if you want results to
survive a clean clone. Every stage is redone when the content of its inputs
changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, the
  derivation of the main sizes and margins, and the RTL freeze.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- The ECO that absorbs the kit update (banned cells, 15% more capacitance on
  met1 to met3) has not been made. The slow-corner insertion delay of
  3.199 ns leaves 0.30 ns for it.
- Two mutants survive that no port can show (a clock gate held open and a
  queue entry that loads every cycle); `tb/README.rst` gives the reasons.
- The SRAMs have typical timing views only, so paths through them and the
  power and IR figures are estimates, as the sign-off notes say.
- The cell count is 19,574 against the estimate of about 34,000, at the
  largest accepted HITS_PER_FRAME; no logic was added to reach it.
- The hand-off views (LEF abstract, Liberty timing model, SPEF, pin-order
  file) are not yet built by the Makefile.
