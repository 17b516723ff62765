r02: registers that missed their reset at the start of simulation
==================================================================

The first run of the testbench on the full RTL failed five of ten runs. The
register map run read WINDOW as 0 instead of its reset value 0x3FF::

    [   8970.0 ns] ERROR: WINDOW reset value: 0x0010 reads 0x00000000, expected 0x000003ff

The readout runs then failed against the model, because the design paired
with a window of 0. A later rst_n reset the same registers correctly.

Cause. The reset synchronizer's output starts low when the simulation starts
its registers at zero, so it never falls. Registers with an asynchronous
reset that sit behind a clock gate then see neither a reset edge nor a clock
edge during reset, and keep their start value. Silicon is not affected, but a
simulation from random or zero start states (as the gate-level runs of the
sign-off use) is.

Fix (commit 2745057). The clock gate wrapper opens its gate while its domain
is in reset, so every gated register with a reset sees clock edges and loads
its reset value. The two gates that must keep their registers through a reset
stay shut: the held address and data of the register port (reg_rst_n must
not reload them, as the handshake model showed) and the held read word of the
clk side (rst_n between a read and its acknowledge must not change it).

===========================  ==========  ======================
Bench runs                   Before      After
===========================  ==========  ======================
passing, zero start state    5 of 10     10 of 10
passing, random start state  not run     15 of 15 (5 runs with
                                         3 random seeds each)
===========================  ==========  ======================

The same commit set HITS_PER_FRAME to 24. Placed at commit 6e28b57, the
design has 18,952 cells and func WNS of -0.099 ns, TNS -0.108 ns, within the
625 ps allowed before clock tree work.
