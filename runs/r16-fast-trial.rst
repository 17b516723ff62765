r16: the trial of revision 0x434D4103 at 10 ns
==============================================

The trial puts revision 0x434D4103's RTL (the copy with the frame counter's and
0x434D4103's patches, no change of the grade) through synthesis and placement
at 10 ns under the updated kit on the released floorplan, with the grade's
constraints for both modes and the released chain heads
(``make fast-trial``, build folder ``build/cma/fast_trial``, 8 threads, about
1 minute). Synthesis at 10 ns gave 20,313 cells and 200,680 um\ :sup:`2` of
standard cells (19,780 at 12.5 ns). Placed timing uses ideal clocks, with scan
flops, clock gates, 5% OCV and the uncertainties (``make fast-classes`` runs
``flow/path_classes.tcl`` on the placed DEF with wires estimated from the
placement). A first pass of the trial also failed mode shift by 1.71 ns: the
crossing bound between the clocks had followed the grade's period into mode
shift, where reg_rst_n has 10 ns of input delay. Mode shift keeps the released
12.5 ns bound since, and the table is from the run after that fix.

Placed timing, mode func: WNS -0.525 ns, TNS -1.769 ns, worst hold +0.268 ns;
mode shift: WNS +0.788 ns. Worst slack and failing endpoints of each class
(setup at ss, hold at ff), against the plan's estimates, which kept every
path delay of the routed 80 MHz layout and shortened the period:

====================  =========  ========  =========  ========================
Class                 Setup ss   Failing   Hold ff    Plan at 10 ns
====================  =========  ========  =========  ========================
core_reg_to_reg       +0.370     0         +0.174     -1.74 (routed estimate)
reg_clk_reg_to_reg    +36.630    0         +0.072
sram_read             +3.038     0         +5.307     +3.3
sram_write_inputs     -0.432     3         +0.290     -2.1
sram_control          +6.142     0         +0.272
tag_inputs            +2.050     0         +0.161     +1.97
tag_outputs           +3.780     0         +0.515     +3.6
readout_inputs        +0.873     0         +0.592     +0.32
readout_outputs       +2.089     0         +0.524
register_inputs       +20.154    0         +0.089
register_outputs      +19.659    0         +0.269
scan_ports            -0.525     2         +0.122     -0.26
reset_inputs          +9.395     0         -          +1.47
crossings             +8.791     0         -
crossings_back        +3.022     0         -
all                   -0.525     5         +0.072
====================  =========  ========  =========  ========================

The plan's core and SRAM write figures came from the routed 80 MHz netlist,
in which synthesis had built the counter step for 12.5 ns. Synthesized for
10 ns, the step came out as an or4b/or3 chain of about 2.2 ns, which placed
the core class at +0.370 ns and left three din0 endpoints failing. The worst
SRAM write path::

    Startpoint: g_slice[0].u_slice.forward_newer$_DFF_P_
    Endpoint: g_slice[0].u_slice.u_ram.u_sram (falling edge-triggered flip-flop clocked by clk)
         2  0.0075  0.0848  0.6665  0.6665 ^ g_slice[0].u_slice.forward_newer$_DFF_P_/Q (sdfxtp_1)
        16  0.0644  0.0959  0.1633  1.2222 v g_slice[0].u_slice._0551_/Y (inv_8)
         1  0.0033  0.1883  1.0857  4.4099 v g_slice[0].u_slice._0801_/X (or4b_1)
         2  0.0116  0.2284  1.0625  5.4724 v g_slice[0].u_slice._0802_/X (or3_1)
        12  0.0369  0.1530  0.5884  6.7957 v g_slice[0].u_slice._0827_/X (or2_4)
         1  0.1523  0.2779  0.3998  8.9409 ^ load_slew12990/X (buf_12)
         1  0.1312  0.1283  0.3890  9.9151 v load_slew12993/X (buf_12)
                    0.1964  0.0393  9.9545 v g_slice[0].u_slice.u_ram.u_sram/din0[28]
                                    9.5220   data required time
                                   -0.4325   slack (VIOLATED)

The scan-port class failed at the chain head u_crossbar.g_bank[5].occupied[3],
a flop with an asynchronous reset (SCD setup 0.80 ns at ss), reached from
scan_in[2] through the port buffer and six repair inverters::

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_crossbar.g_bank[5].occupied[3]$_DFF_PN0_
                              8.0000    8.0000 v input external delay
         1  0.0176  0.0716  0.2944  8.3741 v input12061/X (buf_4)
         1  0.1507  0.0957  0.1156  9.2404 v rebuffer10336/Y (inv_16)
                    0.1340  0.0492  9.2895 v u_crossbar.g_bank[5].occupied[3]$_DFF_PN0_/SCD
                                   -0.5251  slack (VIOLATED)

The readout inputs kept +0.873 ns at placement, so the two-word prefetch of
the plan was not needed (row G4). Every other class met with room. The changes
of run r17 follow from these paths: the counter step as a parallel-prefix
increment and decrement (row G1), and chain heads without asynchronous reset
(row G3).
