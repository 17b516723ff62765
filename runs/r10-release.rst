r10: release 1.0
================

``make signoff SIGNOFF_ARGS=--release`` ran once in a fresh clone of commit
bdd3441, with an empty build folder and an empty HOME, in a folder that also
held the locked limits, so that the lock check had something to compare. It
took 105 minutes. It built the frozen design from the RTL to GDS (synthesis
11 s, floorplan 5 s, placement 28 s, clock tree 68 s, routing 61 s, GDS 57 s),
the kit update's copies, the ECO (53 s) and its GDS, and the views of both
levels. It then ran the sign-off command with the release bars on both
configurations, one after the other, every own check and the path classes::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed at both levels (2 of 2 and 1 of 1 items), where r09 had
no lock beside its clone. The record check matched ``signoff.csv`` (17 of 17
figures for ``cma``, 18 of 18 for ``cma_eco``), so every figure recorded from
r05, r06 and r08 is also this run's. The DRC deck took 2,624 s and 2,688 s.

The routed DEFs have the checksums of r09 (MD5 c6515431 for the frozen design
and 049899f1 for the ECO), so both layouts repeat byte for byte.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
frozen: scan, four-state,      8 of 8, 12 of 12, 6 of 6
insertion delay
ECO: layout against frozen     3 of 3
ECO: equivalence               proved in 2 s, 4,699 registers paired
ECO: scan, four-state,         8 of 8, 12 of 12, 6 of 6
insertion delay
supply feed points             equal to both layouts' supply pins
kit update copies              9 of 9
views                          156 of 156
=============================  =====================================================

Worst path of each class
------------------------

``make path-classes`` times both layouts in mode func on the parasitics that
sign-off extracted, setup at ss and hold at ff, and writes the worst path of
each class. Its path filters stand in the reporting script only. The report
lines are in ``r10-frozen-classes.txt`` and ``r10-eco-classes.txt``.

==================  ===============  ==============  ============  ===========
Class               frozen setup ss  frozen hold ff  ECO setup ss  ECO hold ff
==================  ===============  ==============  ============  ===========
core_reg_to_reg              +0.860          +0.095        +0.765       +0.107
reg_clk_reg_to_reg          +36.684          +0.165       +36.666       +0.163
sram_read                    +4.591          +6.255        +4.564       +6.231
sram_write_inputs            +0.545          +0.277        +0.380       +0.279
sram_control                 +7.152          +0.173        +6.919       +0.174
tag_inputs                   +3.581          +0.184        +3.481       +0.184
tag_outputs                  +5.195          +0.519        +5.118       +0.542
readout_inputs               +1.722          +0.469        +1.575       +0.494
readout_outputs              +3.617          +0.332        +3.500       +0.344
register_inputs             +19.636          +0.097       +19.591       +0.100
register_outputs            +19.475          +0.228       +19.409       +0.231
scan_ports                   +0.217          +0.159        +0.239       +0.159
reset_inputs                +11.503               -       +11.477            -
crossings                   +11.145               -       +11.133            -
crossings_back               +3.507               -        +3.301            -
all                          +0.217          +0.095        +0.239       +0.100
==================  ===============  ==============  ============  ===========

The classes are register to register on clk (inside the band) and on reg_clk,
the SRAM read from dout1 to the read-data register (the half-cycle path), the
SRAM write inputs din0, wmask0 and addr0, the other SRAM inputs, the tag,
readout and register ports, the scan ports, the reset inputs and the
crossings between the clocks, which the constraints bound by a maximum delay
with no hold check. The last row equals sign-off's worst slacks.

The scan inputs set the overall figure. Of the functional paths, the SRAM
write inputs have the least setup margin, +0.545 ns frozen and +0.380 ns after
the ECO: they are the add-and-write stage from the read-data register through
the forward mux and the saturating adder to din0, on the full cycle. Register
to register inside the band keeps +0.860 and +0.765 ns, and the SRAM read
keeps +4.6 ns of its half cycle. Hold is least between registers of the band
and at the register inputs, +0.095 to +0.107 ns.

The views' own SPEF, written by the layout tool's extraction, reads the
register-to-register class 0.14 ns worse and the scan class 15 ps worse than
sign-off's parasitics do, so the hand-off SPEF is the more pessimistic of the
two.

Release
-------

Release 1.0 is commit 31f725c, which adds this record and differs from the
built commit bdd3441 only in ``runs/`` and the README. The commit names the
release.
