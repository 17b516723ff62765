r21: the compact level to GDS and its sign-off
==============================================

The trial's floorplan (run r20) went through the clock tree, routing, the
spare islands and the GDS merge under the updated kit (``make compact-finish``,
8 threads, about a minute), and the sign-off command ran on the result with
7 cores (``signoff run signoff/cma_compact.toml --record``, 16 minutes).
Every step ran in the working build of this commit's sources, and the six
released DEFs rebuilt byte for byte (c6515431, 049899f1, b7ec036c, 2442a179,
b8977f8f, 9c8fc878) after every change to the shared scripts.

Port-register skew
------------------

The first sign-off failed one check, clocks, at ss::

    FAIL  clocks  15 of 16 items passed
      fail port_skew/func/ss_100C_1v60/clk: 0.57673 ns (at most 0.5),
      u_registers.u_file.read_data[11]$_DFF_P_/CLK at 2.22, mean 2.797; 2 of 147 port registers over

The register file's read data registers head scan chains 4 and 5 by the west
pins, so scan_in times against them in mode func, and they hang on the
trunk's early west end. The 100 MHz grade had met the same fault and delays
each chain head's clock with clkbuf_2 on its own clock pin until it stands
0.1 ns past the mean arrival. The compact level's settings turn that step on.
The step found no head for chain 5 at first, since repair had put a bufinv_8
on scan_in[5]'s way, which the search for buffers and inverters did not take;
it takes it since. Heads 4 and 5 got four buffers each and moved from 2.46 to
3.17 ns at ss (estimate after the tree), and the port-register skew became
0.395 ns.

The project's own clock check now measures the same bound (``make
check-clocks``: every register on a port path against its clock's mean
arrival, 0.5 ns at every corner). On the first layout it failed with 0.571 ns
at ss on chain 5's head, and on the final one it gives 0.394, 0.198 and
0.126 ns at ss, tt and ff (revision 0x434D4103 in r15: 0.444 ns by this check,
0.445 ns by sign-off's).

Spare islands and the trial mapping
-----------------------------------

The tape-out base's inventory (500 cells in 43 islands) was sized in run r13
by mapping revision 0x434D4103 onto it and reading the new nets' slew. ``make
compact-mapping`` repeats that in the slot: revision 0x434D4102 laid out with
the level's flow and islands, revision 0x434D4103 mapped onto its spares by
the metal-only ECO's script, and the new and touched nets timed at ss after
detailed routing. The pair generator pulls half of the active window
registers to x 1.13 mm there and leaves the rest at x 0.41 to 0.51 mm.

=====  ===========================================  ==========  =====================================
Try    West and link row                            Pins over   Worst slew, ss
                                                    0.5 ns
=====  ===========================================  ==========  =====================================
1      x 125 to 1,025 um every 50 um                21          1.21 ns, active_window[8] tapped by
                                                                a link buffer 100 um beyond its end
2      to x 1,175 um, a gap at x 375 to 475 um      20          0.63 ns, active_window[9]
3      west islands every 50 um over x 125 to       10          0.57 ns, a spare xnor2 input; buffer
       525 um and at x 1,125 and 1,175 um, link                 outputs at 0.55 ns
       islands between, 100 um apart mid-row
=====  ===========================================  ==========  =====================================

The third layout is the level's: 35 spares used, 71 nets rerouted, no cell
moved, and timing met (+0.218 ns setup, +0.080 ns hold). Ten pins of the
patch's nets still stand 0.01 to 0.07 ns over the 0.5 ns slew limit, where
the base's trial ended at 0.397 ns (r13). The inventory's cells are those of
the base, so the next step would be another cell mix in the west row, which
the specification's table fixes. The miss stands in ``signoff/pending`` and
among the README's open items.

Results
-------

Sign-off: ``SIGNOFF PASS cma_compact: 30 passed``. The own checks (``make
own-checks-compact``) passed: floorplan and scan (72 items), no banned cell,
the spare inventory, the feed points, the kit update, scan shift through all
eight chains, four-state outputs after reset (12 items) and the clocks
(12 items). Each bad-input case failed as it should (``make
own-checks-compact-faults``). The views pass ``make check-views`` (546 of 546
for the seven levels).

===============================  ============================  ============================
Figure                           ``cma_compact`` (r21)         ``cma_metal`` (r15)
===============================  ============================  ============================
Die                              3198.72 x 1599.36 um,         3655.68 x 1827.84 um,
                                 5.116 mm\ :sup:`2`            6.682 mm\ :sup:`2`
Core                             4.524 mm\ :sup:`2`            6.052 mm\ :sup:`2`
Utilization, floorplan           60.3%                         45.5%
Setup, func, ss / tt / ff        +0.218 / +1.122 / +1.459 ns   +0.234 / +1.121 / +1.464 ns
Setup, shift, ss                 +0.311 ns                     +0.370 ns
Hold, ss / tt / ff               +0.409 / +0.175 / +0.079 ns   +0.428 / +0.174 / +0.091 ns
Insertion delay, ss / tt / ff    3.010 / 1.697 / 1.151 ns      3.373 / 1.900 / 1.284 ns
Port-register skew, ss           0.395 ns                      0.445 ns
Power, workload, tt              119.8 mW                      119.5 mW
IR drop, VDD / VSS               0.39% / 0.37%                 0.48% / 0.46%
Wire length                      1.763 m                       1.911 m
Cells synthesized                20,053                        19,769
Cell area                        315,710 um\ :sup:`2`          308,108 um\ :sup:`2`
===============================  ============================  ============================

The cells were synthesized under the updated kit here and under the installed
kit for revision 0x434D4103. The trunk's shorter span and the denser band
took 0.36 ns off the insertion delay at ss. The IR drop came out lower than
the plan's estimate of about the released 0.48%, since each strap also feeds
a smaller area of cells.

Worst path of each class at ss (setup) and ff (hold), from sign-off's
parasitics::

    class                check      slack  failing  endpoint
    core_reg_to_reg      setup     0.9635        0  g_slice[5].u_slice.newer_word[15]$_DFF_P_/D
    sram_read            setup     3.8220        0  u_singles.read_word[13]$_DFF_P_/D
    sram_write_inputs    setup     0.7972        0  g_slice[5].u_slice.u_ram.u_sram/din0[15]
    readout_inputs       setup     1.4331        0  u_readout.u_fifo.read_pointer[3]$_DFFE_PN0P_/D
    scan_ports           setup     0.2181        0  g_slice[0].u_slice.read_word[4]$_DFF_P_/SCD
    core_reg_to_reg      hold      0.0786        0  g_slice[1].u_slice.access_valid$_DFF_PN0_/SCD
    tag_inputs           hold      0.0852        0  u_ingest.g_slot[1].beat[44]$_DFF_P_/D
    register_inputs      hold      0.0851        0  u_registers.u_port.address_pin[12]$_DFF_P_/D

The worst setup path is chain 0's head from scan_in[0], whose clock got one
buffer; the scan-port class is the one with the least room, as on the other
levels. The layout is in ``compact.png`` and its clock nets in
``compact_clock.png``.

Not run here: the release run of all seven levels from a clean clone, which
is the release of version 1.4.
