r06: the frozen design rebuilt from a clean clone
=================================================

``make signoff`` ran once in a fresh clone of commit 11409b8, with an empty
build folder and an empty HOME, after the locked limits gained the goals on
the outline (die area 6,681,900 to 6,682,100 um2, aspect ratio 1.999 to
2.001). The flow took under three minutes from synthesis to GDS (synthesis
8 s, floorplan 2 s, placement 14 s, clock tree 34 s, routing 29 s, GDS merge
42 s), and the whole run 47 minutes, most of it in the DRC deck (2,507 s on
one core).

Result
------

The routed DEF of the clean build is byte for byte the one of r05 (the same
MD5 sum), and every figure that the record check compares is within its
tolerance of r05. The verdict was SIGNOFF FAIL on one item of the record
check::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

The goal on the aspect ratio is new in the locked limits, so r05 had not
recorded the figure. It was written with
``signoff run signoff/cma.toml --only placement,goals --record`` (value 2.0)
and committed. All other checks passed, among them goals (5 of 5: die area
6,681,998 um2, aspect ratio 2.000), and the own checks (scan 8 of 8,
four-state outputs 12 of 12, insertion delay 6 of 6).

==========================  ==============  ==============
Figure                      r05             r06
==========================  ==============  ==============
setup slack, func ss        +0.217 ns       +0.217 ns
hold slack, func ff         +0.095 ns       +0.095 ns
mean clock latency, ss      3.118 ns        3.118 ns
port skew, func ss          0.459 ns        0.459 ns
port skew, shift ss         0.466 ns        0.466 ns
IR drop                     0.48%           0.48%
power                       118.4 mW        118.4 mW
DRC                         0               0
==========================  ==============  ==============

The port skew limit is 0.5 ns in mode func and 1.2 ns (3% of 40 ns) in mode
shift. The figure ``port_skew_ns`` is the larger of the two modes' values, so
the margin in func is 0.041 ns, at the core reset synchronizer (u_reset_core),
and not the 0.034 ns that the figure suggests.

The verdict and figure lines are in ``r06-signoff-excerpt.txt``. The three
worst setup paths of mode func at the slow corner and the worst hold path at
the fast corner are in ``r06-frozen-paths.txt``. The three setup paths start
at scan_in ports, which keep the tester's 10 ns budget in both modes, and end
at scan flops beside the west pins, which the tree clocks earliest (2.8 ns
against a mean of 3.1 ns). The hold path runs between two crossbar queue
entries at the fast corner.
