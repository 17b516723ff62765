# Coincidence matrix accumulator: sign-off configuration
include = "signoff/cma.limits.toml"
design = "design.json"

[files]
synth = "build/cma/synth/cma.synth.v"
def = "build/cma/final/cma.def"
gds = "build/cma/final/cma.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/cma_func.sdc"]

# Scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/cma_shift.sdc"]

# Kit macros, simulated by the project's behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan chains and their ports are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 8 chains are stitched after the first global placement"

# The SRAMs' Liberty limits the slew at their address and mask pins to 0.04 ns, which no kit cell
# can drive; those pins are held to the SDC's 0.5 ns design limit instead
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the macro's typical-only Liberty sets 0.04 ns on these pins, below the output slew of every kit cell; the SDC limit of 0.5 ns holds them"
