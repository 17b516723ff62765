r05: clock tree, routing and the first whole sign-off
=====================================================

The layout of commit ece76e8 goes from placement to GDS with ``make finish``:
a clock tree on the planned trunk, repair at the slow and fast corners in
both modes, global and detailed routing on met1 to met4, antenna repair, and
the GDS merge.

Clock tree
----------

The trunk is a spine of clkinv_16 inverters at the height of the clk pin, in
the middle of the logic band, with a repeater on the feed from the west pin
and three halving levels down to taps at the centres of eight columns. The
trunk nets carry a rule of double width and spacing, on met3 along the band
and met4 across it. Each sink hangs on the tap of its column, and the tree
builder balances the branches from the clock source with the trunk held.

Three trials decided the structure:

* A trunk of clkbuf_16 buffers took 2.6 ns to reach its taps, against 3.5 ns
  for the whole tree, so the trunk is built of inverters.
* Trees built per tap with the tap nets listed left about 1.7 ns of skew,
  because gated branches were not balanced against the rest.
* Free to size them, the builder took 101 of the 177 clock gates down to
  sdlclkp_1 and sdlclkp_2, which then set the latency. The gates are held at
  sdlclkp_4.

Fixes from sign-off
-------------------

=========================================  ===================================================
Failing item                               Cause and fix
=========================================  ===================================================
trunk slew 0.695 ns                        the root drove 1,750 um of wire: a repeater on it
clock pin slew 169 ps at typical           slew aim of 0.25 ns: lowered to 0.2 ns
262 pins over 0.5 ns slew, up to 1.4 ns    scan_en under case analysis hid its net from
(test enables of the clock gates)          repair: repair now runs with scan_en and test_mode
                                           free
clock latency read 2 ns early in the flow  extraction kept clock coupling apart: the routed
                                           stage extracts with the kit's max rules for timing
=========================================  ===================================================

Timing by stage
---------------

Worst setup, total negative and worst hold slack in ns, at ss 1.60 V 100 C
(slow) and ff -40 C 1.95 V (fast), from the flow's own reports.

=============================  ========================  ====================  ========================  ====================
Stage                          func slow                 func fast             shift slow                shift fast
=============================  ========================  ====================  ========================  ====================
after the tree                 -0.670 / -1.442 / 0.119   1.419 / 0 / -0.033    -0.021 / -0.021 / -0.441  1.712 / 0 / -0.172
clock tree stage, repaired     0.263 / 0 / 0.450         1.449 / 0 / 0.100     0.335 / 0 / 0.357         1.772 / 0 / 0.100
global route, repaired         0.179 / 0 / 0.458         1.447 / 0 / 0.096     0.331 / 0 / 0.446         1.764 / 0 / 0.096
routed, extracted              0.291 / 0 / 0.499         1.496 / 0 / 0.089     0.365 / 0 / 0.367         1.773 / 0 / 0.089
=============================  ========================  ====================  ========================  ====================

Global routing had no overflow, with met3 the fullest layer at 10.4%. Detailed
routing ended with no violation, and antenna repair with none left after 41
diodes. Utilization of the final layout is 46.7%.

Insertion delay
---------------

``make check-clocks`` on the final layout, with the SRAM clock pins:

===========  ==========  ==================  ===================
Corner       Max (ns)    With 5% derate      SRAM clock pins max
===========  ==========  ==================  ===================
slow         3.199       3.359               3.012
typical      1.797       1.887               1.720
fast         1.222       1.283               1.167
===========  ==========  ==================  ===================

The slow corner leaves 0.30 ns under the 3.5 ns limit. The kit update's
estimated 0.06 to 0.08 ns on the trunk fits in it.

Sign-off
--------

The whole sign-off run (``signoff run signoff/cma.toml -j 12 --record``) on
this layout ended in SIGNOFF PASS, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable. ``r05-signoff-excerpt.txt`` holds
its verdict lines. Slack in ns:

======  ======================  ======================  ======================
Mode    ss 1.60 V 100 C         tt 1.80 V 25 C          ff 1.95 V -40 C
======  ======================  ======================  ======================
func    setup +0.217, hold      setup +1.120, hold      setup +1.483, hold
        +0.454                  +0.191                  +0.095
shift   setup +0.405, hold      setup +1.401, hold      setup +1.808, hold
        +0.410                  +0.191                  +0.095
======  ======================  ======================  ======================

No path fails, so every TNS is 0. The static IR drop is 0.48% on VDD and
0.46% on VSS with the feed at the 126 met5 strap ends of each net on the west
and east edges, at 118.4 mW of which the SRAMs count 92.7 mW (the
specification's 6 mW each at full activity, with the macros' own figures).
DRC and LVS are clean, the router's checker finds no violation, and
coverage is 99.6% of lines and 98.5% of branches. The sign-off clock latency
at the slow corner is 3.118 ns and the port registers lie within 0.466 ns of
the mean arrival.

An earlier whole run on the layout before the last fixes failed electrical
(262 test-enable pins over the slew limit) and structure (20 unread inputs of
the register port, which the register map leaves unused and which are now
listed with that reason). Neither called for an RTL change, so the RTL was
frozen at commit 86c9993.
