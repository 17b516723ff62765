r12: release 1.1
================

``make signoff SIGNOFF_ARGS=--release`` ran once in a fresh clone of commit
1499f10, with an empty build folder and an empty HOME, in a folder that also
held the locked limits. It took 67 minutes. It built the frozen design from
the RTL to GDS (synthesis 8 s, floorplan 3 s, placement 16 s, clock tree 34 s,
routing 28 s, GDS 53 s), the kit update's copies, the ECO (27 s), the frame
counter's patched copies, their synthesis, the patch and the functional ECO
(57 s), the GDS of both ECOs and the views of the three levels. It then ran
the sign-off command with the release bars on the three configurations side
by side, on 5 cores each, every own check and the path classes::

    SIGNOFF PASS cma: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cma_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cma_frames: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed at every level. The record check matched
``signoff.csv`` at each (17, 18 and 18 figures), so the frame counter's
figures recorded from r11's last trial are this run's. The DRC deck took
2,628, 2,640 and 2,520 s, side by side. The routed DEFs have the checksums of
r10 for the frozen design (c6515431) and the ECO (049899f1), and that of
r11's last trial for the frame counter (b7ec036c), so all three repeat byte
for byte.

=============================  =====================================================
Own check                      Result
=============================  =====================================================
frozen: scan, four-state,      8 of 8, 12 of 12, 6 of 6
insertion delay
ECO: layout against frozen     3 of 3
ECO: equivalence               proved in 3 s, 4,699 registers paired
ECO: scan, four-state,         8 of 8, 12 of 12, 6 of 6
insertion delay
frame counter: layout against  3 of 3
the ECO
frame counter: comparison      pass, 16,811 readout words and 1,105 register reads
with the ECO                   compared, 73 reads of ID and FRAMES masked
frame counter: saturation      11 of 11
frame counter: scan,           8 of 8, 12 of 12, 6 of 6
four-state, insertion delay
supply feed points             equal to the three layouts' supply pins
kit update copies              9 of 9
views                          234 of 234
=============================  =====================================================

Frame counter against the ECO
-----------------------------

==================================  ===================  ====================
Figure                              ECO (r10)            Frame counter (r12)
==================================  ===================  ====================
setup, func, ss / tt / ff           +0.239 / +1.117 /    +0.235 / +1.121 /
                                    +1.462 ns            +1.464 ns
hold, func, ss / tt / ff            +0.457 / +0.192 /    +0.428 / +0.174 /
                                    +0.100 ns            +0.091 ns
setup, shift, ss                    +0.366 ns            +0.370 ns
insertion delay, ss / tt / ff       3.367 / 1.895 /      3.373 / 1.900 /
                                    1.281 ns             1.284 ns
port-register skew, func, ss        0.452 ns             0.445 ns
clock slew, tt                      134 ps               134 ps
scan chains 0 to 6                  632 flops each       637, and 636 on
                                                         chain 2
changed standard cells              18 of 29,902         424 of 29,918 (1.42%)
                                                         against the ECO
power, workload at tt               119.4 mW             119.5 mW
static IR drop, VDD / VSS           0.48% / 0.46%        0.48% / 0.46%
synthesized cells                   19,574               19,780
==================================  ===================  ====================

The worst path of each class, in mode func, from ``make path-classes``; the
report lines of the frame counter's paths are in ``r12-frames-classes.txt``,
and those of the frozen design and the ECO, the same as in r10, in
``r10-frozen-classes.txt`` and ``r10-eco-classes.txt``:

==================  ============  ===========  ===============  ==============
Class               ECO setup ss  ECO hold ff  frames setup ss  frames hold ff
==================  ============  ===========  ===============  ==============
core_reg_to_reg           +0.765       +0.107           +0.765          +0.098
reg_clk_reg_to_reg       +36.666       +0.163          +36.661          +0.153
sram_read                 +4.564       +6.231           +4.564          +6.232
sram_write_inputs         +0.380       +0.279           +0.380          +0.279
sram_control              +6.919       +0.174           +6.917          +0.174
tag_inputs                +3.481       +0.184           +3.475          +0.185
tag_outputs               +5.118       +0.542           +5.123          +0.541
readout_inputs            +1.575       +0.494           +1.568          +0.496
readout_outputs           +3.500       +0.344           +3.506          +0.341
register_inputs          +19.591       +0.100          +19.599          +0.091
register_outputs         +19.409       +0.231          +19.396          +0.228
scan_ports                +0.239       +0.159           +0.235          +0.132
reset_inputs             +11.477            -          +11.477               -
crossings                +11.133            -          +11.116               -
crossings_back            +3.301            -           +3.116               -
all                       +0.239       +0.100           +0.235          +0.091
==================  ============  ===========  ===============  ==============

The change leaves every class within 10 ps of the ECO but three. Hold at the
scan ports fell by 27 ps, to +0.132 ns (scan_in[1] into the first flop of
chain 1). The crossings from clk to reg_clk lost 17 ps and those from reg_clk
to clk 0.19 ns of their 12.5 ns bound: the worst of them runs from the held
address through the register file's address decode, whose nets the patch
reuses for the FRAMES decode and which now carry more load. The worst hold
of the frame counter, +0.091 ns, is at the register port's request input, 9 ps
under the ECO's. The new counter's own paths lie inside the register-to-register
class, whose worst path is elsewhere.

``runs/frames.png`` is the frame counter's layout.

Not done
--------

The comparison with the ECO is a simulation of one seed, since an
equivalence from reset gave no answer (run r11). FRAMES at its limit is
reached only in the unit bench, and the saturation branches of FRAMES and
EXCESS are the two lines of ``cma_register_file`` that the testbench leaves
uncovered. The timing models are for mode func only, as in release 1.0.

Release
-------

Release 1.1 is commit a3a9ca3, which adds this record and differs from the
built commit 1499f10 only in ``runs/`` and the README. The commit names the
release.
Release 1.0's commit and records stay as they are.
