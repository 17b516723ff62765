# Coincidence matrix accumulator: sign-off configuration of the ECO for the kit update
# The same limits as the frozen design, with the kit update's views: Liberty without the banned
# cells and extraction rules with 15% more capacitance on met1 to met3 (run-time copies written by
# flow/kit_update.py, `make kit`).
include = ["signoff/cma.limits.toml", "signoff/cma.common.toml", "signoff/cma.modes.toml", "signoff/cma.sources.toml"]
name = "cma_eco"
design = "design.json"

# The layout under sign-off: the ECO's by default; `-D layout=build/cma/final` times the frozen
# layout under the updated kit before any change
[vars]
layout = "build/cma/eco"

[files]
synth = "build/cma/synth/cma.synth.v"
def = "$layout/cma.def"
gds = "$layout/cma.gds"

# The ECO starts from the frozen routed layout and may change only sizes and buffers
[frozen]
start = "build/cma/final/cma.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update is absorbed by resizing and buffering on the frozen layout; outline, pins, their order and the logic stay"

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

# The cell LEF without the banned cells, and the technology LEF with the updated capacitance
[platform]
lef = ["build/cma/kit/lef/sky130_fd_sc_hd.tlef", "build/cma/kit/lef/sky130_fd_sc_hd_merged.lef"]

# Share of the frozen layout's standard cells (without filler, tap and decap cells: 29,902) that the
# ECO added, removed, resized or moved, counted together; the specification allows under 8%.
# tests/check_eco.py (make own-checks-eco) checks the divisor against the frozen layout.
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 29902"
max = 7.999
