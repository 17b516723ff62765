# Coincidence matrix accumulator: sign-off configuration of the frame counter (revision 0x434D4102)
# The same limits as the frozen design and the ECO, on the ECO's routed layout with the kit update's
# views. The RTL and the testbench are copies under the build folder with the patches of eco/frames
# applied (`make frames-sources`), and files.synth is the synthesis of that copy.
include = ["signoff/cma.limits.toml", "signoff/cma.common.toml", "signoff/cma.modes.toml", "signoff/cma.sources.toml"]
name = "cma_frames"
design = "build/cma/frames/src/design.json"

[vars]
layout = "build/cma/frames/layout"

[files]
synth = "build/cma/frames/synth/cma.synth.v"
def = "$layout/cma.def"
gds = "$layout/cma.gds"

# The functional ECO starts from the ECO's routed layout, and keeps the pins, their order and the
# outline; the logic changes
[frozen]
start = "build/cma/eco/cma.def"
keep = ["pins", "pin_order", "outline"]
reason = "the frame counter is added by a functional ECO on the signed-off ECO layout; outline, pins and their order stay"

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

# Share of the ECO layout's standard cells (without filler, tap and decap cells: 29,918) that the
# frame counter added, removed, resized or moved, counted together; the change is held under 2%.
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 29918"
max = 1.999
