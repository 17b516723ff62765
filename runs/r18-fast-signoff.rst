r18: the grade at 10 ns against revision 0x434D4103 at 12.5 ns
================================================================

``make fast-finish`` built the grade from its RTL to GDS in the working build
from the sources of commit 3c5e384 (8 threads, about 2.5 minutes), and
``signoff run signoff/cma_fast.toml -j 8
--record`` judged it: SIGNOFF PASS, 30 checks passed (rebuilt, levels, faults
and record not applicable), in 25 minutes, 1,502 s of them the DRC deck. The
routed DEF (md5 9c8fc878) repeated byte for byte in a second build. The own
checks (``make own-checks-fast``) passed; every bad input of
``make own-checks-fast-faults`` was caught. Revision 0x434D4103's figures are
those of the release run r15.

===============================  ============================  ============================
Figure                           0x434D4103, 12.5 ns (r15)     ``cma_fast``, 10 ns
===============================  ============================  ============================
sign-off                         SIGNOFF PASS, 31 checks       SIGNOFF PASS, 30 checks
setup, func, ss / tt / ff        +0.234 / +1.121 / +1.464 ns   +0.073 / +0.817 / +1.103 ns
setup, shift, ss / tt / ff       +0.370 / +1.384 / +1.791 ns   +0.146 / +1.256 / +1.715 ns
hold, func, ss / tt / ff         +0.428 / +0.174 / +0.091 ns   +0.373 / +0.169 / +0.084 ns
hold, shift, ss / tt / ff        +0.363 / +0.174 / +0.091 ns   +0.373 / +0.169 / +0.084 ns
insertion delay, ss / tt / ff    3.373 / 1.900 / 1.284 ns      3.468 / 1.962 / 1.323 ns
clk latency at ss, min / mean    2.067 / 3.123 ns              1.935 / 3.110 ns
port-register skew, func, ss     0.445 ns                      0.426 ns
power, workload, tt              119.5 mW                      151.2 mW
static IR drop, VDD / VSS        0.48% / 0.46%                 0.60% / 0.58%
synthesized cells                19,780                        21,562
standard cells in the layout     30,687 (500 spares)           33,541 (500 spares)
utilization, final               46.8%                         47.1%
throughput, workload             6.11 updates per cycle        6.09 updates per cycle
coverage, lines / branches       99.3% / 98.1%                 99.3% / 98.1%
mutants, all / control           29 of 30 / 20 of 20           29 of 30 / 20 of 20
===============================  ============================  ============================

The insertion delays are the own check's plain late latency (``make
check-clocks`` on each layout with the kit update's views); sign-off's own
clock checks passed at both levels. The power of the nine SRAMs is the
specification's estimate, 7.5 mW each at 100 MHz against 6 mW at 80 MHz; the
rest of the rise comes with the clock. The standard cells of the layout
include the tie cells, the clock tree and the repair buffers, and leave out
fill, taps and decap.

Worst slack of each class, mode func, on sign-off's own parasitics
(``flow/path_classes.tcl``):

====================  ================  ================  ================  ================
Class                 0x434D4103 setup  cma_fast setup    0x434D4103 hold   cma_fast hold
                      ss, 12.5 ns       ss, 10 ns         ff, 12.5 ns       ff, 10 ns
====================  ================  ================  ================  ================
core_reg_to_reg       +0.765            +0.227            +0.100            +0.101
reg_clk_reg_to_reg    +36.661           +36.845           +0.153            +0.160
sram_read             +4.565            +3.004            +6.232            +4.939
sram_write_inputs     +0.380            +0.662            +0.279            +0.227
sram_control          +6.917            +5.102            +0.174            +0.219
tag_inputs            +3.474            +2.264            +0.185            +0.085
tag_outputs           +5.124            +3.652            +0.541            +0.566
readout_inputs        +1.567            +0.937            +0.496            +0.389
readout_outputs       +3.507            +2.357            +0.341            +0.336
register_inputs       +19.599           +19.727           +0.091            +0.089
register_outputs      +19.391           +19.428           +0.228            +0.280
scan_ports            +0.234            +0.073            +0.133            +0.092
reset_inputs          +11.477           +9.020            -                 -
crossings             +11.115           +8.546            -                 -
crossings_back        +3.115            +2.383            -                 -
all                   +0.234            +0.073            +0.091            +0.085
====================  ================  ================  ================  ================

The grade's worst setup path, the head of chain 0 (report lines of
``flow/path_classes.tcl`` at ss)::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: g_slice[0].u_slice.read_word[1]$_DFF_P_
                                  3.2842    3.2842   clock network delay (propagated)
                                  8.0000   11.2842 v input external delay
         1    0.0121    0.0811    0.0700   11.3541 v scan_in[0] (in)
         1    0.0456    0.0914    0.2748   11.6289 v rebuffer61/X (sky130_fd_sc_hd__buf_6)
         1    0.0033    0.0441    0.2601   11.8891 v hold20596/X (sky130_fd_sc_hd__clkbuf_4)
         1    0.0027    0.0490    0.1546   12.0436 v hold20597/X (sky130_fd_sc_hd__buf_1)
                                           12.0437   data arrival time
                                  3.0457   13.0457   clock network delay (propagated)
                                 -0.3750   12.6707   clock uncertainty
                                 -0.5535   12.1172   library setup time
                                           12.1172   data required time
                                            0.0735   slack (MET)

The head is clocked 0.24 ns before the mean arrival that its budget counts
from, after one delay buffer on its clock pin, and its scan_in path carries
0.41 ns of hold buffers for the fast corner. The class has the least room of
the grade: the window between its setup at ss and its hold at ff is set by
how the head's clock tracks the mean arrival at both corners.

The worst SRAM write path, from the forward select through the prefix step
to din0 round the macro, now has +0.662 ns (-2.1 ns estimated for the
released step at 10 ns)::

    Startpoint: g_slice[5].u_slice.forward_newer$_DFF_P_
    Endpoint: g_slice[5].u_slice.u_ram.u_sram
                                  3.1765    3.1765   clock network delay (propagated)
         1    0.0048    0.0955    0.6990    3.8755 ^ g_slice[5].u_slice.forward_newer$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
         2    0.0053    0.1133    0.3140    6.6293 ^ g_slice[5].u_slice._0559_/X (sky130_fd_sc_hd__and2_1)
         2    0.0038    0.0923    0.2679    6.8971 ^ g_slice[5].u_slice._0560_/X (sky130_fd_sc_hd__and2_1)
         2    0.0099    0.1769    0.3199    7.2170 ^ g_slice[5].u_slice._0564_/X (sky130_fd_sc_hd__and2_1)
         3    0.0123    0.2116    0.3860    7.6030 ^ g_slice[5].u_slice._0565_/X (sky130_fd_sc_hd__and2_1)
         7    0.0375    0.2631    0.9369    8.7404 ^ g_slice[5].u_slice._0588_/X (sky130_fd_sc_hd__and4b_4)
         1    0.0378    0.1804    0.3817   11.8576 ^ load_slew20777/X (sky130_fd_sc_hd__buf_4)
                                           11.8686   data arrival time
                                  2.8777   12.8777   clock network delay (propagated)
                                 -0.3750   12.5027   clock uncertainty
                                 -0.1030   12.5306   library setup time
                                            0.6619   slack (MET)

The four and2 are the prefix levels; the and4b_4 after them selects the
saturated or stepped value, and 2.0 ns of buffers carry din0 round the macro.

The worst hold path at ff goes from tag_data[39] to its beat register
(+0.084 ns), as in the released levels' tag-input class.

The layout picture is ``runs/fast.png``, and the clock nets alone are in
``runs/fast_clock.png``.
