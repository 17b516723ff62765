r07: the frozen layout under the kit update
===========================================

The routed layout of r05 and r06, unchanged, was extracted with the kit
update's rules and timed with its Liberty, before any repair::

    make kit
    signoff run signoff/cma_eco.toml -D layout=build/cma/final --only timing --out build/signoff/eco_before
    make check-clocks CHECK_DIR=build/cma/checks_before CHECK_LIB_DIR=build/cma/kit/lib \
        CHECK_RULES_DIR=build/cma/kit/rcx CHECK_TECH_LEF=build/cma/kit/lef/sky130_fd_sc_hd.tlef \
        CHECK_CELL_LEF=build/cma/kit/lef/sky130_fd_sc_hd_merged.lef
    make wire-margin

The update adds 13% to the extracted wire capacitance at the slow corner
(330.0 pF to 373.6 pF), since met1 to met3 hold 87% of the signal wire.

Violations by class
-------------------

=================  ===============  ==========================================================
Class              Violations       Worst item
=================  ===============  ==========================================================
setup              0                +0.172 ns, func ss (r05: +0.217)
hold               0                +0.093 ns, func ff (r05: +0.095)
slew               2 pins           g_slice[4].u_slice.read_word[1]$_DFF_P_/SCE 0.5027 ns and
                                    its driver rebuffer11802/Y 0.5026 ns, limit 0.5 ns, ss
capacitance        0                dout1[25] of SRAM 5, 18.5 fF of 27.6 fF
fanout             0
insertion delay    0                3.367 ns at ss, limit 3.5 ns (r05: 3.199 ns)
port skew          0                0.481 ns in func at ss, limit 0.5 ns (r05: 0.459 ns)
banned cells       0                the frozen flow never used them
=================  ===============  ==========================================================

The slew lines from the sign-off report at ss (both modes alike)::

    g_slice[4].u_slice.read_word[1]$_DFF_P_/SCE    0.500000    0.502676   -0.002676 (VIOLATED)
    rebuffer11802/Y                         0.500000    0.502558   -0.002558 (VIOLATED)

The worst three setup paths of func at ss and the worst hold path at ff are in
``r07-update-paths.txt``. The setup paths are the same as in r06, 45 ps
slower: scan_in ports with the tester's 10 ns budget into scan flops beside
the west pins.

Insertion delay
---------------

The clock tree's latency rises by 0.17 ns at the slow corner, twice the
estimate of 0.06 to 0.08 ns in the specification, because the trunk runs
about 3.5 mm on met3, and the branches and leaves also run on met1 to met3.

==========  =======================  =======================
Corner      r05, installed kit (ns)  updated kit (ns)
==========  =======================  =======================
ss          3.199 (derated 3.359)    3.367 (derated 3.536)
tt          1.797 (derated 1.887)    1.895 (derated 1.990)
ff          1.222 (derated 1.283)    1.281 (derated 1.345)
==========  =======================  =======================

The limit of 3.5 ns holds the plain latency, as the specification now states
in its section Clock tree. The derated figure at ss, 3.536 ns, is above 3.5 ns
and is given for information only.

Setup margin of wire-dominated paths
------------------------------------

The specification claimed 10% setup margin on paths whose delay is mostly
met1 to met3 wire. ``make wire-margin`` times the worst path into each of the
5,641 worst endpoints of func at ss with the installed kit and with the
update, and takes a path's wire share as the rise of its data path delay over
0.15 times its delay: 1 for a path whose delay follows met1 to met3
capacitance alone. Paths of 0.5 ns or longer, binned by that share:

============  =====  ===========================  ============
Wire share    Paths  Worst slack, update (ns)     % of period
============  =====  ===========================  ============
under 0.1     526    0.382                        3.1
0.1 to 0.2    2143   0.152                        1.2
0.2 to 0.3    979    1.468                        11.7
0.3 to 0.5    347    1.775                        14.2
0.5 and more  101    3.801                        30.4
============  =====  ===========================  ============

Every path whose delay is mostly wire keeps at least 30% of the period under
the update, so the claim holds. The critical paths are cell-dominated (share
0.1 to 0.2), and lose 30 to 70 ps to the update.

ECO plan
--------

Only the two slew pins violate. The ECO repairs slew and load with a 10%
margin, setup and hold with a 50 ps margin by sizing and buffers, and moves
the earliest port register's clock towards the mean to widen the 19 ps of
port-skew margin left in func. It does not touch the trunk or the tree's
structure, since the insertion delay meets its limit.
