r20: the trial of the compact outline
=====================================

The trial puts revision 0x434D4103's RTL (the copy with the frame counter's and
0x434D4103's patches) through synthesis, floorplan, placement, the clock tree
and global routing at 12.5 ns under the updated kit in the derivative's slot
(``make compact-trial``, build folder ``build/cma/compact``, 8 threads, about
40 s). The floorplan follows the plan's section "Release 1.4: a compact
outline": a die of 3198.72 x 1599.36 um with the released insets, a core of
3074.18 x 1471.52 um at (62.10, 68.00) um, banks 0 to 3 in the north row (MX)
with three channels of 113.6 um, banks 4 to 7 in the south row (R0) with
60.3 um beside the outer banks and a tag channel of 221.3 um, and the singles
memory upright at the band's east end, at (2556.22, 603.84) um, with
119 um below it, 122 um above it and 100 um east of it. The band is 638.4 um
high. Synthesis gave 20,053 cells and 201,356 um\ :sup:`2` of standard cells
(19,769 for revision 0x434D4103 under the installed kit, run r15), and the
floorplan's utilization with scan flops is 60.3% of the core (the level's
limit is 65%).

The pins keep the released order along each edge. The 105 west pins are
spread over the band with their released spacing scaled by 0.712 and pushed
to two tracks apart, with clk at the band's middle (y 804.10 um); the
35 east pins and the 50 tag pins keep their spacing, centred in the band and
in the tag channel. The clock trunk ends 10 um west of the singles memory, so
its eight taps stand at the centres of eight columns over the 2,484 um west
of that macro, and the sinks east of the last column hang on its tap.

Congestion
----------

Global routing                                ended without overflow, from fewer first-route overflows than
the released layout's. ``flow/congestion_map.py`` counts the guides that run
through each 6.9 um gcell against the tracks of each layer. The centre of the
band (x 1.3 to 1.9 mm, the pair generator, crossbar and queues) is the
busiest place, as the plan expected, and met2 is the layer that fills. The
released figures come from the same global routing of the frozen design's
clock tree database (``STOP_AFTER=global_route`` on ``build/cma``), with its
centre window at x 1.45 to 2.25 mm.

============================================  ===============  ===============
Global routing                                Compact (r20)    Released
============================================  ===============  ===============
First-route overflow, tracks (gcell edges)    4,701 (3,913)    5,244 (4,551)
Final overflow                                0                0
Wire length, um                               2,303,344        2,398,519
met2 gcells at 100% or more                   526              553
met3 gcells at 100% or more                   41               41
Centre window, mean usage                     0.57             0.32
Centre window, gcells at 100% or more         486              472
============================================  ===============  ===============

The centre is denser on average, since the same cells sit in two thirds of
the height, but the number of full gcells did not grow, and the router
cleared them all. No floorplan change was needed for routing.

Paths and clock
---------------

Placed timing with ideal clocks, mode func, setup at ss and hold at ff, under
the updated kit (``make compact-classes``). The released column is the same
measure on the frozen design's placement (revision 0x434D4101's netlist, the
same kit views); revision 0x434D4103's routed figures of r15 are in
``r15-classes.txt``.

====================  ==============  ==============  =============  ============
Class                 Setup, compact  Setup, frozen   Hold, compact  Hold, frozen
====================  ==============  ==============  =============  ============
core_reg_to_reg       +1.171          +1.012          +0.169         +0.169
sram_read             +2.819          +4.375          +6.561         +6.563
sram_write_inputs     -0.369 (1)      -0.062 (1)      +0.275         +0.296
sram_control          +8.579          +8.261          +0.265         +0.319
tag_inputs            +3.890          +3.347          +0.153         +0.162
readout_inputs        +1.855          +2.181          +0.656         +0.557
readout_outputs       +2.682          +2.963          +0.609         +0.626
scan_ports            +0.522          +0.623          +0.176         +0.188
crossings_back        +5.620          +3.300          -              -
all                   -0.369 (1)      -0.062 (1)      +0.078         +0.075
====================  ==============  ==============  =============  ============

The one failing endpoint is din0[29] of bank 3, at the end of the counter
step's carry chain, as on the released floorplan; the clock tree's repair
closed it (+0.302 ns at ss after the tree). The singles memory's read path
lost 1.56 ns: its read port is on its top edge, and the placer put most of the
singles slice in the strip below the macro, near its write port and the
ingest feed. It keeps 2.8 ns. The worst SRAM write path::

    Endpoint: g_slice[3].u_slice.u_ram.u_sram
         1  0.0056  0.1270  0.7319   3.0092 v g_slice[3].u_slice._0670_/COUT (sky130_fd_sc_hd__fa_2)
         2  0.0079  0.1368  0.7712   6.8024 v g_slice[3].u_slice._0675_/COUT (sky130_fd_sc_hd__fa_2)
         1  0.1537  0.1432  0.3209  11.9712 v load_slew12644/X (sky130_fd_sc_hd__buf_12)
                    0.1735  0.0130  12.3911 v g_slice[3].u_slice.u_ram.u_sram/din0[29]
                                    12.0220   data required time
                                    -0.3691   slack (VIOLATED)

At global routing, after the tree and its repair, mode func has +0.174 ns
of setup at ss and +0.088 ns of hold at ff (the released frozen design,
installed kit: +0.040 and +0.055 ns). The clock's latest insertion delay at
ss is 3.40 ns on the global routes (the released tree: 3.57 ns at the same
step, 3.373 ns routed in r15), under the 3.5 ns cap, so the trunk's shorter
span west of the macro costs nothing; the latest sinks are crossbar entries
at the band's centre, as before.

Result
------

No change of the floorplan or the RTL was needed: the trial's floorplan went
on to routing unchanged (run r21).
