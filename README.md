# Klatovy-CMA: coincidence matrix accumulator

`cma` is the photon-pair coincidence matrix accumulator of a 64x64 SPAD imager,
in sky130 (sky130_fd_sc_hd with nine kit SRAMs) at 80 MHz at ss, 1.60 V,
100 C. It takes two time tags per cycle from the TDC readout datapath, pairs
the hits of a 16x8 region of interest within an arrival-time window, adds
+2 for each pair in a frame and -1 for each pair with the previous frame into
8,128 saturating 16-bit counters in eight SRAM banks, counts per-pixel
singles, and streams the matrix and singles out with clear-on-read.

![Placed layout](runs/place.png)

The design is not signed off. The flow reaches placement in continuous
integration, and the clock tree, routing and the whole sign-off are open
work.

## Targets and results

Figures come from commit 86c9993 (run r03 in `runs/`) unless the row names
another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, 16-hit frames | at least 4 bin updates per cycle | 6.11 updates per cycle | bench `workload`, 86c9993 | met |
| Bench on the RTL | every run passes | 10 of 10 runs pass | sign-off `bench`, 86c9993 | met |
| Mutants | 26 of 30, and 14 of 20 in control | caught within both bars, 2 survivors | sign-off `mutants`, 2745057 | met, survivors open |
| Coverage | 90% of lines and branches | passed | sign-off `coverage`, 2745057 | met |
| Cells | about 34,000 (estimate) | 19,574 at HITS_PER_FRAME = 24 | r03 | nearest in 12 to 24 |
| Outline | 2:1, long edge south, 45% | 3655.68 x 1827.84 um die, 45.0% | r03 | met |
| Placed WNS, func, ss | no worse than -0.625 ns | -0.039 ns (TNS -0.039 ns) | r03 | met |
| Placed WNS, shift, ss | no worse than -0.625 ns | +0.816 ns | r03 | met |
| Setup and hold, every mode, ss with OCV; hold at ff | met after routing | not routed | | open |
| Core clock insertion delay | 3.5 ns at every corner | no clock tree | | open |
| Static IR drop | 3% per rail | not run | | open |
| Banned cells of the kit update | none | none in the placed netlist | r03 | met |
| Equivalence of the placed netlist to the RTL | proved | proved, 4,699 registers paired | `make equiv`, r03 | met |
| Early sign-off of the placed layout | passes | SIGNOFF PARTIAL, all checks run passed | `make early`, 6e28b57 | met |
| ECO for the kit update | under 8% of cells changed | not started | | open |

## Building

You need the installed tools of the machine (see [tools/](tools/README.rst)
for the four tools of the flow, their versions and which step each runs),
OpenROAD, Verilator, KLayout, and the sign-off command `signoff`, which judges
the design and is the only source of a sign-off verdict. The kit is sky130A
under `$PDK_ROOT`.

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the flow
through placement (`make place`), the equivalence check of the placed netlist
(`make equiv`), the early sign-off of the placed layout (`make early`), and
the floorplan and scan check with its bad-input case (`make check-floorplan
check-floorplan-fault`).

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, each saving its database under `build/cma/` |
| `make picture` | the placed layout as a PNG |
| `make -f tb/bench.mk bench` | every testbench run in Verilator |
| `make model` | the Murphi models of the slice and the register handshake |

Make `build/` a link to a folder outside the checkout if you want results to
survive a clean clone. Every stage is redone when the content of its inputs
changes.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the
  derivation of the main sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Clock tree, routing, GDS and the whole sign-off in both modes.
- Two mutants survive (a lost reset of the core reset synchronizer's first
  stage, and a queue entry of bank 3 that loads every cycle); the testbench
  is being extended to catch both.
- The static IR drop with the feed at the west and east ends of the met5
  straps has not been analysed.
- RTL freeze has not been declared.
