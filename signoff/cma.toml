# Coincidence matrix accumulator: sign-off configuration of the frozen design
include = ["signoff/cma.limits.toml", "signoff/cma.common.toml", "signoff/cma.modes.toml", "signoff/cma.sources.toml"]
design = "design.json"

[files]
synth = "build/cma/synth/cma.synth.v"
def = "build/cma/final/cma.def"
gds = "build/cma/final/cma.gds"
