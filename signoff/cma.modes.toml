# Coincidence matrix accumulator: the modes of the released levels at 80 MHz

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/cma_func.sdc"]

# Scan shift at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/cma_shift.sdc"]
