r13: spare cells in the tape-out base, sized by a trial mapping
================================================================

The tape-out base ``cma_spare`` is the frame counter's routed database with
spare cells added by ``make spare`` (``flow/spare.tcl``), under the updated
kit, on 8 threads, in about 10 s. The inventory was sized by mapping revision
0x434D4103 (``flow/metal_patch.py``) onto a draft and reading the slew and
load of every new net at global route, then after detailed routing, before
the inventory was frozen. Every trial below ran in the working build.

==========  =========================================  =======  ========  ============================  ==========
Trial       Inventory and mapping                      Spares   Spares    Worst slew, new or touched    Outcome
                                                       placed   used      net, ss
==========  =========================================  =======  ========  ============================  ==========
1           13 west islands at x 75 to 1225 um with    517      41        3.02 ns at global route,      dropped
            one buf_4 each, gaps at x 375 to 475 and                      a nand4_1 into 350 um
            775 to 1125 um; the read multiplexer's
            bit rebuilt from the new synthesis,
            every spare counted as one cell, nor4_1
            left out, one buf_4 on a long net
2           link islands at x 775 to 1125 um, two      489      47        1.49 ns at global route,      dropped
            buf_4 in each west island, input swaps,                       excess[4]'s flop with a new
            buffer chains                                                 branch
3           the old read-data input kept: new input    489      28        0.65 ns at global route,      dropped
            = old input OR a term of the new                              region_change's flop with a
            synthesis, proved                                             150 um branch
4           far branches of existing nets tapped by    489      40        0.52 ns routed,               dropped
            the nearest free buf_4                                        active_window[8] through a
                                                                          tap 107 um away; a nand4_1
                                                                          at 0.49 ns
5           a tap only where it loads the net less     489      33        none over 0.5 ns routed       dropped
6           drive estimate on the slower edge of the   489      33        0.52 ns routed,               dropped
            slowest arc with 0.3 ns at the input                          active_window[5]: the buffer
                                                                          for its tap was taken
7           three buf_4 in each west island            500      36        0.397 ns routed, a spare      kept
                                                                          buf_4 into 90 fF
==========  =========================================  =======  ========  ============================  ==========

Causes and fixes
----------------

Trial 1 rebuilt the whole read-multiplexer cone of read-data bits 0 and 4
from the new synthesis: 22 gates over 36 nets of the base, which the mapper
turned into 30 gates and 11 buffers. The window compare splits in two groups
0.5 mm apart, because the pair generator pulled six of the active window
registers to x 1.2 mm while the staged ones sit at x 0.6 mm. A buf_4 drives about 350 um
within the 0.5 ns transition at ss under the update (0.66 ns at 150 fF), and
the draft had no island between x 775 and 1125 um, so the long nets had no
buffer to go through. The west row gained eight link islands with two buf_4
each.

With every spare counted as one cell the compares mapped onto xnor2 (the
mapper's area figures had turned each XOR into three smaller gates). From
trial 2 on, inputs of gates are swapped where that shortens the wires and the
function stays, each swap proved, and a long net gets a chain of buffers. The
rebuilt multiplexer, though, still reached the far data registers: excess[4]'s
flop drove a new branch to the west group and showed 1.49 ns. Trial 3 keeps
the old input of each changed register, and adds only what the new function
has more: bit 0 is its old input OR the new synthesis's net
``u_registers._0096_``, and bit 4 its old input OR the inverse of
``u_registers._0129_``. Each such term is found by simulation, as the smallest
net of the new cone that covers the change and stays inside the new function,
and proved before it is used. That left 19 gates
over 25 nets. The flops of region_change and the window registers then drove
their new branches themselves (0.65 ns). Trial 4 taps such a branch through
the free buf_4 nearest to the net, and trial 5 only where that loads the net
less than the branch itself. Trial 4 had also shown a nand4_1 at 0.49 ns with
17 fF estimated against 27 fF allowed: the estimate had read the rising edge
at 0.2 ns input slew, while the NAND's falling edge and the xnor2 outputs that
drive it are slower. With the estimate on the slower edge at 0.3 ns input
(trial 6) more nets took buffers, and the window registers' end of the row ran
out of them, so trial 7 gives each west island a third buf_4.

Inventory
---------

500 spares in 43 islands (1.7% of the frame counter's 30,187 standard cells,
tie cells included), as the specification's section Spare cells lists them:
11 west islands of 16 cells, 8 link islands of 6, 4 east islands of 14 and 20
sparse islands of 11. ``make check-spares`` on the kept layout:

::

    PASS counts: 43 islands (11 west, 8 link, 4 east, 20 sparse), 500 cells as in the table
    PASS ties: 457 unused spares in 43 islands with every input on their island's tie net and every output open, each tie net driven by its tie cell alone
    Island  Kind    Cells  Centre x  Centre y  Spread  To file  To readout
    e01     east    14     2418.7    648.5     10.3    2011.4   137.0
    l01     link    6      774.9     552.2     4.8     365.2    1517.2
    s01     sparse  11     1798.8    699.5     5.4     1397.0   487.8
    w01     west    16     175.6     544.3     13.6    234.1    2115.3
    w11     west    16     1224.2    552.2     8.9     814.6    1070.3
    Pitch west: 49.6 um (mean distance to the nearest west island, 11 islands)
    Pitch sparse: 444.5 um (mean distance to the nearest sparse island, 20 islands)
    PASS

The plan asked for about 450 spares (1.5%). The trial needed the west row to
reach the window registers at x 1.2 mm and a third buffer in each west island,
which gives 500. The sparse pitch reads 444 um against the 400 um grid because
grid points that fall in an SRAM or beside a group were left out.

Estimate against measurement
----------------------------

``flow/metal_patch.py`` estimates a new net's load as a star of 0.3 fF/um from
its driver to every load, plus the pins, and buffers a net whose load passes
what its driver takes within 0.45 ns at ss. After routing, the extracted
loads came out at 0.3 to 1.0 times that estimate, and no new net passed
0.397 ns (the full list is ``build/cma/metal/layout/final_nets.rpt``):

=========================  ========  ==============  ===============  ==========
New net                    Driver    Estimate (fF)   Extracted (fF)   Slew (ns)
=========================  ========  ==============  ===============  ==========
eco_metal_tap_5            buf_4     95.4            85.9             0.382
eco_metal_7                xnor2_1   14.5            7.7              0.343
eco_metal_18_buffered_1    buf_4     89.7            66.7             0.301
eco_metal_0                nor2_1    9.1             8.2              0.276
eco_metal_14               nand4_1   17.0            4.5              0.212
eco_metal_17               a21oi_1   18.6            4.0              0.204
=========================  ========  ==============  ===============  ==========

Sign-off
--------

Figures of the sign-off run on the kept layout are in run r14 and in the
release record.
