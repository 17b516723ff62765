r14: revision 0x434D4103 by a metal-only ECO
=============================================

Revision 0x434D4103 (ID 0x434D4103, STATUS bit 4 PENDING) was built on the
tape-out base of run r13 with ``make eco-metal-finish`` in the working build,
under the updated kit, on 8 threads: the patched copy's synthesis, the patch
(``flow/metal_patch.py``, about 40 s) and the layout script
(``flow/eco_metal.tcl``, about 15 s), then the GDS and the pictures. The
sign-off command then ran on ``signoff/cma_metal.toml`` with ``--record``.

The patch
---------

The comparison of the two syntheses found two changed register inputs,
``read_data[0]`` (the ID's bit 0) and ``read_data[4]`` (PENDING on the STATUS
read). Each keeps its old input and adds the new term, proved before use:

::

    metal_patch: u_registers.u_file.read_data[0]$_DFF_P_/D is its old net OR u_registers._0096_, proved
    metal_patch: u_registers.u_file.read_data[4]$_DFF_P_/D is its old net OR ~u_registers._0129_, proved
    metal_patch: 15 gates of the patched synthesis over 25 layout nets
    metal_patch: 19 spare gates after mapping
    metal_patch: 4 input swaps, 2896 um of new wire
    metal_patch: the wired spares are proved equal to the patched synthesis's logic
    metal_patch: 36 spares used, 10 buffers, 97 links; patch in build/cma/metal/patch/patch.tcl.new

Synthesis mapped the new logic onto the spare types, every spare counted as
one cell, into 10 xnor2, 3 nand4, 2 nor2, one a21oi and 3 inverters. Ten
spare buf_4 drive the long nets in chains, and seven more tap far branches of
existing nets (the window registers' outputs and region_change). The
equivalence checker proved the mapping, each of the four input swaps, and the
wired spares. The layout script took the 36 spares' inputs off their tie nets,
connected them, and routed again the 72 nets whose pins changed, on met1 to
met4, with no antenna violation:

::

    eco_metal: patch of 36 nets, 97 links, 36 spares
    eco_metal, global route: 21 slew, 0 capacitance, 0 fanout violations
    eco_metal: 0 antenna violations after detailed routing
    eco_metal: 0 cells added, removed, resized or moved; 72 nets rerouted
    eco_metal, final: func_slow  wns   0.209 ns, tns     0.000 ns, hold   0.460 ns
    eco_metal, final: func_fast  wns   1.474 ns, tns     0.000 ns, hold   0.098 ns
    eco_metal, final: 0 slew, 0 capacitance, 0 fanout violations

At global route 21 pins on 8 nets read 0.51 to 0.60 ns. Seven of those nets
were not touched by the change, and the global-route estimate reads them
without their routed wires, as in run r11. The eighth is active_window[9]'s
output, which gained a tap buffer and read 0.51 ns. After detailed routing and
extraction no pin was over the limit, and the largest slew of a new net was
0.397 ns at ss (run r13 lists the estimates against the extracted loads).

Against the tape-out base
-------------------------

Sign-off's figures of both levels, the base from run r13 and the revision
from this run, each on its own extraction under the updated kit:

======================================  ======================  ======================
Figure                                  ``cma_spare`` (r13)     ``cma_metal`` (r14)
======================================  ======================  ======================
Setup, func, ss / tt / ff               +0.234 / +1.121 /       +0.234 / +1.121 /
                                        +1.464 ns               +1.464 ns
Setup, shift, ss / tt / ff              +0.369 / +1.384 /       +0.370 / +1.384 /
                                        +1.791 ns               +1.791 ns
Hold, func, ss / tt / ff                +0.428 / +0.174 /       +0.428 / +0.174 /
                                        +0.091 ns               +0.091 ns
Insertion delay, ss / tt / ff           3.373 / 1.900 /         3.373 / 1.900 /
                                        1.284 ns                1.284 ns
Port-register skew, func, ss            0.445 ns                0.445 ns
Clock slew, tt                          134 ps                  134 ps
Slew, load and fanout violations        none                    none
Largest slew of a new net, ss           (none)                  0.397 ns
Power of the workload                   119.5 mW                119.5 mW
Static IR drop, VDD / VSS               0.48% / 0.46%           0.48% / 0.46%
Spares used                             0 of 457                36 of 457
Cells added, removed, resized, moved    469, 0, 0, 0 against    0, 0, 0, 0 against the
                                        the frame counter       base
======================================  ======================  ======================

The revision's setup and hold by class, from ``make path-classes`` on
sign-off's own parasitics, with the base's beside it:

====================  ==============  ==============  ==============  ==============
Class                 Base setup ss   Base hold ff    Setup ss        Hold ff
====================  ==============  ==============  ==============  ==============
core_reg_to_reg       +0.765          +0.099          +0.765          +0.100
reg_clk_reg_to_reg    +36.661         +0.153          +36.661         +0.153
sram_read             +4.564          +6.232          +4.565          +6.232
sram_write_inputs     +0.380          +0.279          +0.380          +0.279
sram_control          +6.917          +0.174          +6.917          +0.174
tag_inputs            +3.474          +0.185          +3.474          +0.185
tag_outputs           +5.124          +0.541          +5.124          +0.541
readout_inputs        +1.567          +0.496          +1.567          +0.496
readout_outputs       +3.507          +0.341          +3.507          +0.341
register_inputs       +19.599         +0.091          +19.599         +0.091
register_outputs      +19.396         +0.228          +19.391         +0.228
scan_ports            +0.234          +0.132          +0.234          +0.133
reset_inputs          +11.477         -               +11.477         -
crossings             +11.115         -               +11.115         -
crossings_back        +3.116          -               +3.115          -
all                   +0.234          +0.091          +0.234          +0.091
====================  ==============  ==============  ==============  ==============

The worst setup path through the new logic, at ss in mode func:

::

    Startpoint: u_registers.u_port.held_addr[12]$_DFF_P_
    Endpoint: u_registers.u_file.read_data[4]$_DFF_P_
      0.682 v u_registers.u_port.held_addr[12]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      4.320 v u_registers._311_/X (sky130_fd_sc_hd__or4_1)
      6.854 ^ u_registers._0515_/X (sky130_fd_sc_hd__a221o_1)
      7.099 ^ load_slew15313/X (sky130_fd_sc_hd__buf_4)
      7.183 v spare_w06_a21oi_1_1/Y (sky130_fd_sc_hd__a21oi_1)
      7.505 v spare_w06_buf_4_2/X (sky130_fd_sc_hd__buf_4)
      7.603 ^ spare_w05_inv_1_1/Y (sky130_fd_sc_hd__inv_1)
      7.987 ^ spare_w05_buf_4_3/X (sky130_fd_sc_hd__buf_4)
      8.009 ^ u_registers.u_file.read_data[4]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
     12.203 data required time
      4.194 slack (MET)

The path runs from the held address through the old read multiplexer of bit 4
to the new OR, which the spares build beside the read-data register; the
PENDING compare reaches the same register with 5.2 ns to spare. These lines
are the layout script's own timing on its extraction
(``build/cma/metal/layout/final_setup_func.rpt``); sign-off's worst setup path
of the whole block is the scan input of run r13, +0.234 ns.

Checks
------

The sign-off command on ``signoff/cma_metal.toml``, in the working build, with
``--record``:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  rtl          6 of 6 items passed, 527 s
    PASS  frozen       4 of 4 items passed, 610 s
    PASS  bench        16 of 16 items passed, 753 s
    PASS  antenna      1 of 1 items passed, 794 s
    PASS  crossings    8 of 8 items passed, 837 s
    PASS  placement    4 of 4 items passed, 850 s
    PASS  coverage     3 of 3 items passed, 888 s
    PASS  parasitics   3 of 3 items passed, 893 s
    PASS  electrical   19 of 19 items passed, 894 s
    PASS  slack        48 of 48 items passed, 894 s
    PASS  corners      17 of 17 items passed, 895 s
    PASS  power        4 of 4 items passed, 958 s
    PASS  constrained  19 of 19 items passed, 972 s
    PASS  clocks       16 of 16 items passed, 972 s
    PASS  exceptions   3 of 3 items passed, 972 s
    PASS  sdc          21 of 21 items passed, 972 s
    PASS  grid         7 of 7 items passed, 993 s
    PASS  routing      6 of 6 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  macros       11 of 11 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1136 s
    PASS  lvs          11 of 11 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 2173 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cma_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The testbench with the patch passes its twelve runs (6.11 updates per
cycle), covers 99.3% of lines and 98.1% of branches, and kills 29 of 30 mutants
and 20 of 20 in control. The one survivor is the crossbar's ``entry_load``
held at 1, one of the two that ``tb/README.rst`` explains.

Own checks (``make own-checks-metal``): the spares used and left against the
base (36 used, every other spare still tied and open, every cell in its
place), the masked proof against the base (28,426 points, 32 masked, proved
in about 20 s), scan shift through the 8 chains, 12 of 12 four-state checks,
and insertion delay 3.373 / 1.900 / 1.284 ns. ``make
own-checks-metal-faults`` shows each failing on its bad input (a moved cell,
a NAND made a NOR, a cut chain link, an unreset output, delay cells on the
SRAM clocks).

Pictures: ``runs/metal.png`` (the layout), ``runs/metal_spares.png`` (every
spare in blue, the 36 used ones larger in red, the new nets' wires in orange)
and ``runs/metal_spares_west.png`` (the same along the west row).
