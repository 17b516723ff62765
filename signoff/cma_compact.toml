# Coincidence matrix accumulator: sign-off configuration of the compact level, cma_compact
# Revision 0x434D4103 implemented afresh at 12.5 ns under the kit update's views in the
# derivative's 3,200 x 1,600 um slot (`make compact-finish`): the RTL and the testbench are those
# of cma_metal (`make metal-sources`), files.synth is their synthesis under the updated kit, and
# the layout carries the tape-out base's spare islands at the level's own centres.
include = ["signoff/cma_compact.limits.toml", "signoff/cma.common.toml", "signoff/cma.modes.toml", "signoff/cma_compact.sources.toml"]
name = "cma_compact"
design = "build/cma/metal/src/design.json"

[vars]
layout = "build/cma/compact/layout"

[files]
synth = "build/cma/compact/synth/cma.synth.v"
def = "$layout/cma.def"
gds = "$layout/cma.gds"

# The compact level is a new layout of the same block in a smaller slot: only the pin order is held
[frozen]
start = "build/cma/spare/layout/cma.def"
keep = ["pin_order"]
reason = "the derivative's slot is smaller, so the outline and the pins' places change by design; the chip's wiring to the block keeps the released order of the pins along each edge"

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
