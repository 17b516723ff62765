# Coincidence matrix accumulator: sign-off configuration of the 100 MHz grade, cma_fast
# Revision 0x434D4103 implemented afresh at 10 ns under the kit update's views (`make fast-finish`):
# the RTL and the testbench are copies under the build folder with the patches of eco/frames,
# eco/metal and eco/fast applied (`make fast-sources`), files.synth is their synthesis at 10 ns, and
# the layout keeps the released floorplan and carries the tape-out base's spare islands.
include = ["signoff/cma_fast.limits.toml", "signoff/cma.common.toml", "signoff/cma_fast.modes.toml", "signoff/cma.sources.toml"]
name = "cma_fast"
design = "build/cma/fast/src/design.json"

[vars]
layout = "build/cma/fast/layout"

[files]
synth = "build/cma/fast/synth/cma.synth.v"
def = "$layout/cma.def"
gds = "$layout/cma.gds"

# The grade is a new layout of the same block: only the outline, the pins and their order are held
[frozen]
start = "build/cma/spare/layout/cma.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 100 MHz grade replaces the released block in the same place on the chip, so its outline, pins and pin order stay those of the tape-out base; its cells and wires are new"

# The updated kit at the three corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
lib = "build/cma/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/cma/kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
lib = "build/cma/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/cma/kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
lib = "build/cma/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/cma/kit/rcx/rules.openrcx.sky130A.min.calibre"

[platform]
lef = ["build/cma/kit/lef/sky130_fd_sc_hd.tlef", "build/cma/kit/lef/sky130_fd_sc_hd_merged.lef"]
