# Coincidence matrix accumulator: sign-off configuration of the tape-out base with spare cells
# The frame counter's routed layout (revision 0x434D4102) with spare cells added in its free rows
# (`make spare`), under the kit update's views. The RTL, the testbench and files.synth are the frame
# counter's, since the spares add no function.
include = ["signoff/cma.limits.toml", "signoff/cma.common.toml", "signoff/cma.modes.toml", "signoff/cma.sources.toml"]
name = "cma_spare"
design = "build/cma/frames/src/design.json"

[vars]
layout = "build/cma/spare/layout"

[files]
synth = "build/cma/frames/synth/cma.synth.v"
def = "$layout/cma.def"
gds = "$layout/cma.gds"

# Every cell of the frame counter's layout keeps its logic and place; only the spares are new
[frozen]
start = "build/cma/frames/layout/cma.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "spare cells are added in the free rows for later metal-only changes; their inputs are tied low and their outputs are open, so they add no function"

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

