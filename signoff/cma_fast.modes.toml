# Coincidence matrix accumulator: the modes of the 100 MHz grade, cma_fast
# The grade's constraint files set the speed grade and read the released constraints, which take the
# period and the port budgets from it.

# Functional mode at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/cma_fast_func.sdc"]

# Scan shift at 25 MHz, as released
[[mode]]
name = "shift"
sdc = ["constraints/cma_fast_shift.sdc"]
