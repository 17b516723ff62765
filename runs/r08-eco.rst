r08: the ECO for the kit update
===============================

``make eco`` runs ``flow/eco.tcl`` on the frozen routed database under the
kit update's views, at 8 threads. It extracts the frozen wires with the
update's rules, repairs slew and load with a 10% margin and setup and hold
with a 50 ps margin (sizing and buffers, no pin swaps), legalizes only new and
resized cells with every other cell locked, removes the wires of the nets
whose pins changed, routes globally and in detail, checks antennas on the
routed wires and fills the rows again. The whole stage takes about 90 s.

Trials
------

Three trials decided the script. Each was judged by the sign-off command
(``--only frozen,timing`` and more) on its routed layout.

=====  ============================================  =============================================
Trial  Change                                        Result
=====  ============================================  =============================================
1      repairs, then antenna repair on the global    timing met; 56 cells added, of them 40 gates
       routes before detailed routing, as in the     with an open output and 11 diodes for
       frozen flow                                   antennas, and 329 nets rerouted, because the
                                                     repair judged every net's guides, not only
                                                     the 34 touched nets
2      antenna check on the routed wires only;       16 cells added, 2 resized, 41 nets rerouted;
       the core reset synchronizer's clock leaf      setup +0.240 ns, port skew in func 0.452 ns,
       sized from clkbuf_8 to clkbuf_2               but the clock pin of u_reset_core.stage2 at
                                                     152.8 ps slew at tt, against 150 ps
3      the leaf sized to clkbuf_4                    every timing check passed; the final script
=====  ============================================  =============================================

The leaf change follows from r07: under the update the earliest port register
in func was u_reset_core.stage2, 0.481 ns before the mean arrival against a
limit of 0.5 ns, because its leaf beside the west pins drives it alone. Made
later, it is no longer the earliest; the earliest is now the read-data
register of the register file at 0.452 ns, and the worst setup path, a scan
input into u_reset_core.stage2, gains 67 ps.

Before and after
----------------

Sign-off figures under the kit update, at the slow corner unless named:

==========================  ======================  ======================
Class                       Frozen layout (r07)     ECO (r08)
==========================  ======================  ======================
setup, func, ss             +0.172 ns               +0.239 ns
setup, shift, ss            +0.366 ns               +0.366 ns
hold, func and shift, ff    +0.093 ns               +0.100 ns
slew                        2 pins over, 0.5027 ns  none
capacitance, fanout         none                    none
clock pin slew, tt          134.2 ps                134.2 ps
insertion delay, ss         3.367 ns                3.367 ns
port skew, func, ss         0.481 ns                0.452 ns
banned instances            0                       0
changed standard cells                              18 (0.06%)
==========================  ======================  ======================

The ECO added 15 hold buffers and one slew buffer (buf_1 and buf_2), sized the
reset leaf down and one hold buffer up, and moved no other cell. The router
rerouted 41 nets, the 36 touched ones and five neighbours. No antenna fault
was left after detailed routing, and the router reported no violation.

Own checks on the ECO
---------------------

``make own-checks-eco``: the ECO layout check 3 of 3 (no banned instance, the
nine SRAMs unchanged, the goal's divisor 29,902 equal to the frozen count),
equivalence with the frozen routed netlist proved in 3 s (4,699 registers, 76
outputs, 559 SRAM pins, scan included), scan shift 8 of 8, four-state outputs
12 of 12, insertion delay 6 of 6 with the updated Liberty and rules (3.367,
1.895 and 1.281 ns). ``make own-checks-eco-faults`` saw each fail on its bad
input, the insertion delay on a chain of ten buf_1 before bank 0's clk0
(3.980 ns at ss).

Whole sign-off
--------------

``signoff run signoff/cma_eco.toml --record`` on the ECO layout of commit
f863a54 gave SIGNOFF PASS with 30 checks passed, among them frozen (logic,
pins, pin order and outline unchanged; 16 cells added, 2 resized, none moved
or removed, 41 nets rerouted), goals (changed cells 0.060% against under 8%,
and the outline), DRC (0, in 2,918 s), LVS and routing. The record check wrote
the ECO's 16 main figures to ``signoff.csv``. Power on the workload is
119.4 mW (118.4 mW frozen), IR drop 0.48% on VDD and 0.46% on VSS. The
verdict and figure lines are in ``r08-eco-signoff-excerpt.txt``::

    PASS  frozen       4 of 4 items passed, 509 s
    PASS  drc          3 of 3 items passed, 2918 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS cma_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The three worst setup paths of func at ss and the worst hold path at ff are in
``r08-eco-paths.txt``. The setup paths are those of r07, the first 67 ps
better. The worst hold path now runs from the reg_addr[9] port into its input
register at ff, +0.100 ns.
