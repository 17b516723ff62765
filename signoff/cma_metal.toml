# Coincidence matrix accumulator: sign-off configuration of revision 0x434D4103
# A metal-only ECO on the tape-out base (`make eco-metal`): spare cells are connected and only
# wires change. The RTL and the testbench are copies under the build folder with the patches of
# eco/frames and eco/metal applied (`make metal-sources`), and files.synth is their synthesis.
include = ["signoff/cma.limits.toml", "signoff/cma.common.toml", "signoff/cma.modes.toml", "signoff/cma.sources.toml"]
name = "cma_metal"
design = "build/cma/metal/src/design.json"

[vars]
layout = "build/cma/metal/layout"

[files]
synth = "build/cma/metal/synth/cma.synth.v"
def = "$layout/cma.def"
gds = "$layout/cma.gds"

# Every cell, fill included, keeps its master, place and orientation; the logic changes
[frozen]
start = "build/cma/spare/layout/cma.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision 0x434D4103 is a metal-only change on the tape-out base; the base layers, pins, their order and the outline stay"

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

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "base_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
