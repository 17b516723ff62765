Coincidence matrix accumulator: integration notes
=================================================

The block ``cma`` is placed once on the die, between the TDC readout datapath
on its south side and the host-link serializer to its east. It shares the clock
root of both neighbours. The register master connects on the west edge. The
ports and their protocols are specified in the interface document, and the
floorplan is derived in the specification.

The block comes in two signed-off databases with the same outline, pins and
logic: the frozen design, and the ECO that absorbs the kit update. Use the ECO
with the updated kit and the frozen design with the installed kit. A third
database, the frame counter, is revision 0x434D4102 of the block, built on the
ECO with the updated kit; it has the same outline and pins and adds the
register FRAMES (see the section Frame counter below). The tape-out base is
the frame counter's database with 500 spare cells in its free rows, and a
fifth database, revision 0x434D4103, is a metal-only change on that base (see
the section Tape-out base and metal-only changes). A sixth database,
``cma_fast``, is the 100 MHz grade of revision 0x434D4103 (see the section
100 MHz grade). Figures that
rest on the SRAM macros are estimates, because the kit gives only a typical
timing model for them and a clock power that does not depend on their
accesses (see the section Power budget).

Views
-----

``make views`` builds every view of the seven databases from a checkout,
after ``make``, ``make eco``, ``make eco-frames``, ``make spare``, ``make
eco-metal``, ``make fast-finish`` and ``make compact-finish`` have built the
layouts. The views of the frozen design are in ``build/cma/views/frozen``, and
those of the ECO, the frame counter, the tape-out base, revision 0x434D4103,
the 100 MHz grade and the compact level in ``eco``, ``frames``, ``spare``,
``metal``, ``fast`` and ``compact`` beside it, with the same file names.

=========================  ==========================================================================
File                       Contents
=========================  ==========================================================================
``cma.odb``                routed database, for the router of the chip's flow
``cma.gds``                layout with the cells and SRAMs merged in, for the chip's merge, DRC and LVS
``cma.lef``                abstract: outline, pins, obstructions
``cma_CORNER.lib``         timing model of mode func at one corner
``cma_shift_CORNER.lib``   timing model of mode shift at one corner
``cma.v``, ``cma.pg.v``    netlist without and with supply pins, all instances included
``cma.def``                routed DEF
``cma_CORNER.spef``        parasitics extracted at one corner
``cma_func.sdc``,          the block's constraints of each mode, written out flat
``cma_shift.sdc``
``cma.pins``               pin-order file
=========================  ==========================================================================

The corners are ss_100C_1v60 (slow, maximum RC), tt_025C_1v80 (typical,
nominal RC) and ff_n40C_1v95 (fast, minimum RC). The ECO's timing models and
SPEF use the kit update's Liberty and extraction rules, as do those of the
three later databases, and the frozen design's use those of the installed kit.

Each timing model was written in a session with its corner alone loaded, from
the constraints of its mode without the drivers on the ports, so that your
drivers count once. The models carry no clock uncertainty: apply your own. Their
delay arcs carry no on-chip variation derate, and your timing derates them as
any cell's. Their setup and hold constraints include the block's 5% derates,
and the SRAM paths inside them the 10% derate of the SRAMs' typical view. Each
delay arc has an early and a late group; the early one carries an sdf_cond. 24
port arcs of each model of mode func agree with the block's own timing of its
routed layout at that corner within 10 ps or 0.5%, whichever is larger
(``make check-views``).

Use the model of the mode that you time:

=============  ==========================  ===============================================
Your mode      Model                       Case values that it assumes
=============  ==========================  ===============================================
functional     ``cma_CORNER.lib``          scan_en = 0, test_mode = 0
scan shift     ``cma_shift_CORNER.lib``    scan_en = 1, test_mode = 1
=============  ==========================  ===============================================

The model of mode shift is written from ``cma_shift.sdc`` (``cma_fast_shift.sdc``
for the 100 MHz grade): both clocks at 40 ns, every port at its shift budget,
and scan_en and test_mode held at 1 by case analysis, so the scan muxes
select scan_in, the clock gates pass the clock on their test enable, and
test_mode takes the resets past their synchronizers. It holds scan_in[7:0]
against clk (chains 0 to 6) and reg_clk (chain 7), scan_out[7:0] after them,
and rst_n and reg_rst_n against the clocks of the registers that they reach
past the synchronizers. A Liberty model cannot state the case values, so set
them in your own constraints of the mode. The model gives scan_en and
test_mode no arc, as the mode holds them, so it has no timing for a change of
either: time such a change with the netlist, the SPEF and constraints of your
own. For each model of mode shift ``make check-views``
compares the setup and hold constraints of scan_in[7:0] and rst_n and the
clock-to-output delays of scan_out[7:0] with the block's timing of its routed
layout in mode shift, within the same bounds, and checks that neither the model
nor that timing has an arc or path from scan_en or test_mode.

Outline and pins
----------------

The outline is 3655.68 x 1827.84 um, a 2:1 rectangle with its long edge south.
The abstract obstructs met1 to met4 over the whole block and met5 where the
block's supply straps run; route over the block on no layer. Two rows of SRAM
macros run along the north and south edges, with the logic band between them.

=====  ===================================  =============  ======================================
Edge   Pins                                 Layer          Span
=====  ===================================  =============  ======================================
south  tag_valid, tag_ready, tag_data       met2           x 1527.9 to 1591.4 um, between B5 and
                                                           B6, facing the TDC readout datapath
east   rdo_valid, rdo_ready, rdo_data,      met3           height of the logic band, towards the
       rdo_last                                            host link
west   register port, clk, reg_clk,         met3           y 504.9 to 1344.0 um
       resets, scan and test pins
west,  VDD and VSS                          met5           63 pins of each net on each edge
east
=====  ===================================  =============  ======================================

The north edge has no pins. The exact order and place of every pin is in the
pin-order file, which is the same for the frozen design and the ECO. Its lines
are::

    edge order pin direction layer x_um y_um

with ``edge`` one of south, east, north and west, ``order`` counting from 1
along the edge in the direction of rising x (south, north) or rising y (east,
west), and ``x_um``, ``y_um`` the centre of the pin shape in the block's own
coordinates, in microns. A supply pin has one line for each of its shapes.
Lines starting with ``#`` are comments.

Port budgets
------------

The port budgets assume these drivers and loads outside the block:

==================  ==============  ==============  ==========  ===========
Ports               Input delay     Output delay    Load        Driver
==================  ==============  ==============  ==========  ===========
clk, reg_clk                                                    clkbuf_8
tag_*               5.0 ns          5.0 ns          10 fF       buf_2
rdo_*               6.25 ns         6.25 ns         20 fF       buf_2
reg_*               18 ns           18 ns           10 fF       buf_2
scan_*, test_mode   10 ns           10 ns           10 fF       buf_2
rst_n, reg_rst_n                                    10 fF       buf_2
==================  ==============  ==============  ==========  ===========

The delays are the part of each path that lies outside the block, counted from
the mean clock arrival at the block's registers. The tag and readout budgets
apply to clk at 80 MHz and the register budget to reg_clk at 25 MHz. The scan
and test budget applies in both modes. The cells named are those of
sky130_fd_sc_hd. In mode func both resets are bounded to one clk period from
the pin to their synchronizers and have no hold check.

Clocks
------

clk enters on the west edge and runs east on a trunk along the middle of the
logic band. Balance the TDC readout datapath and the host-link serializer
against the latencies below, so that the port budgets hold. The figures are the
plain latency from the clk pin to the clock pins of the block's registers and
SRAMs, without the 5% OCV derate, which your timing applies to the whole
clock. The insertion delay limit of 3.5 ns holds the maximum at every corner.

=============  =====================================  =====================================
Corner         Frozen design, installed kit (ns)      ECO, kit update (ns)
               min / mean / max                       min / mean / max
=============  =====================================  =====================================
ss_100C_1v60   1.942 / 2.958 / 3.199                  2.062 / 3.112 / 3.367
tt_025C_1v80   1.126 / 1.669 / 1.797                  1.197 / 1.759 / 1.895
ff_n40C_1v95   0.773 / 1.130 / 1.222                  0.820 / 1.190 / 1.281
=============  =====================================  =====================================

The port registers sit within 0.46 ns of the mean arrival at the slow corner in
mode func (0.45 ns after the ECO), and the mean arrival at the registers is
3.12 ns (3.28 ns after the ECO). reg_clk is asynchronous to clk, reaches only
the register block at the west pins, and arrives at 0.78 ns at the slow corner
(0.81 ns after the ECO). The register master's clock needs no balance against
clk.

Resets
------

rst_n resets the core and reg_rst_n the register side. Both are asynchronous
and active low, and each may be asserted alone and at any time, without a
relation to either clock. The block synchronizes each release in its own
domain, so you need no synchronizer outside it. What each reset does at the
ports is specified in the interface document. Note these consequences for the
chip:

- After every release of rst_n, tag_ready stays low while the block clears its
  memories (STATUS.CLEARING), 515 clk cycles from the first edge with rst_n
  high. The TDC readout datapath must hold its beats until tag_ready rises.
- rst_n does not reset the register side. A register access may wait through
  rst_n and is then carried out once after release.
- reg_rst_n does not stop accumulation. The core keeps counting while the
  register side is in reset. reg_ack follows 6 to 8 reg_clk cycles after a
  request raised in the first cycle after the release.

In shift mode test_mode bypasses the reset synchronizers, and the reset pins act
directly on the flops.

Register port master
--------------------

The register master runs on reg_clk and follows the four-phase handshake of the
interface document. The block registers every register port pin on reg_clk at
the west edge. The master must drive reg_req low while reg_rst_n is low, and it
may raise reg_req from the first reg_clk cycle after reg_rst_n is released. An
access takes a few cycles of each clock, because it is carried out in the clk
domain.

Power
-----

The block grid has horizontal straps on met5 above vertical straps on met4.
Met5 runs horizontally in sky130, so the met5 straps end at the west and east
edges of the block, where its supply pins are, and the chip grid must join them
there. The block cannot be fed from its north and south edges, and the chip's
met5 must not cross it.

The static IR drop limit is 3% of the supply on each rail, for the block and
the chip grid together, since their drops add. Fed at the strap ends, the
block uses this much of it:

=========  ================  ================  =================================
Rail       Frozen design     ECO               Left to the chip grid
=========  ================  ================  =================================
VDD        0.48%             0.48%             2.52%
VSS        0.46%             0.46%             2.54%
=========  ================  ================  =================================

Power budget
------------

Sign-off computes the block's power on the workload run (sustained updates on
16-hit frames of uniformly random pixels) in mode func at the typical corner
tt_025C_1v80, with clk at its functional period and the layout's parasitics
at that corner. The figure has two parts of different standing. The standard
cells' power rests on the cell library's characterized power and the
workload's activity. The macros' power is an estimate. The kit's SRAM Liberty
gives their clock pins an internal power that is the same under every
condition of csb and web, so it is charged on every clock edge whether a macro
is accessed or not (4.42 mW for each 2 kB macro and 3.07 mW for the 1 kB macro
at 80 MHz). Sign-off adds the specification's estimate of 6 mW for each SRAM at
full activity (7.5 mW for the grade) on top of that.

=========================  ==============  ==============  ==============  ===============
Level                      Standard cells  Macros          Sign-off total  SRAMs at 6 mW
                                           (estimate)                      (7.5 mW)
=========================  ==============  ==============  ==============  ===============
Frozen design              25.7 mW         92.7 mW         118.4 mW        79.7 mW
ECO                        26.7 mW         92.7 mW         119.4 mW        80.7 mW
Revision 0x434D4102        26.8 mW         92.7 mW         119.5 mW        80.8 mW
Tape-out base              26.8 mW         92.7 mW         119.5 mW        80.8 mW
Revision 0x434D4103        26.8 mW         92.7 mW         119.5 mW        80.8 mW
100 MHz grade              35.4 mW         115.8 mW        151.2 mW        102.9 mW
Compact level              27.1 mW         92.7 mW         119.8 mW        81.1 mW
=========================  ==============  ==============  ==============  ===============

The figures are those of run r24, which runs r28 and r31, the release runs of
releases 1.5 and 1.6, repeated to the last digit. Your power plan was given the
specification's 6 mW for each SRAM (7.5 mW for the grade), which the last
column applies in place of sign-off's macro figure. The IR drop figures of the
section Power are computed at sign-off's total, with the higher macro power, so
they are on the safe side. The levels document gives every level's figures by
group in its section Power.

Scan
----

The block has eight scan chains on scan_in[7:0] and scan_out[7:0], all on the
west edge. Chains 0 to 6 hold 632 flops each and are clocked by clk, and chain
7 holds 98 flops on reg_clk. Shift runs at 25 MHz on both clocks with scan_en
and test_mode high; scan_out is low while scan_en is low. In functional
operation the chip must hold scan_en and test_mode low. The chains use mux
flops, none inverts, and the clock gates pass the clock whenever scan_en is
high. The ECO changes neither the chains nor their lengths. The frame counter
adds 34 flops at the tails of chains 0 to 6, so its chains 0, 1 and 3 to 6
hold 637 flops, chain 2 holds 636 and chain 7 still 98. The tape-out base and
revision 0x434D4103 keep these chains; their 20 spare flops are on no chain,
with every input tied low.

Kit update and ECO
------------------

The kit update bans the delay cells and the size-1 clock buffers and
inverters, and raises the wire capacitance of met1 to met3 by 15%. The frozen
design uses none of the banned cells. Under the update it kept positive setup
and hold slack at every corner, and only two pins broke the 0.5 ns slew limit
by 3 ps. The ECO changed 18 of the 29,902 standard cells (0.06%): it added 15
hold buffers and one slew buffer, sized one clock-tree leaf down to move the
core reset synchronizer towards the mean clock arrival, and sized one hold
buffer up for slew. It rerouted 41 nets and left the outline, macros, pins, pin order
and logic as they were. Its netlist is proved equivalent to the frozen one,
scan included.

Frame counter
-------------

Revision 0x434D4102 adds FRAMES at 0x18, the count of the frame markers that
the block has processed, and reads 0x434D4102 at ID; the interface document
gives the register and the host sequence that reads matrix, singles and
frame count of the same frames. Only the frame counter's database has it. It
is a functional ECO on the ECO's routed database with the updated kit, and
keeps the outline, the pins and their order. Its ports, protocols and port
budgets are those of the ECO, and its views are built and checked as the
other two.

The change added 345 cells and removed 76 of the ECO's 29,918 standard cells,
and left every other cell in place except 3 that legalization moved next to
new ones (1.42% in all). The new clock gate hangs on the trunk tap that feeds
the register file's other gates, with two clock buffers below it, as the
EXCESS counter's gate has buffers below it. Of the scan chains, only the lengths change, as given above.

Tape-out base and metal-only changes
------------------------------------

Tape out ``cma_spare`` (views in ``build/cma/views/spare``) if you want to be
able to fix the block later in the metal and via layers alone, or
``cma_metal``, revision 0x434D4103, which has the same base layers. The base is
the frame counter's routed layout with 500 spare cells (1.7% of its 30,187
standard cells, tie cells included) in 43 islands: a west group along the
register file's row, an east group beside the readout, and sparse islands on
a 400 um grid over the
rest of the band and the channels. The specification's section Spare cells
gives the contents of each kind of island and the naming. Every spare input is
tied low by its island's tie cell and every output is open, so the spares add
no function, and the spare flops are on no scan chain. No cell of the frame
counter's layout moved, and only the 43 tie nets were routed.

A metal-only change is made as revision 0x434D4103 was:

1. Write the RTL, model and testbench change as patches in a folder under
   ``eco/``, on top of those already there, and let make apply them to a copy
   (``make metal-sources`` for this revision).
2. ``make metal-patch`` synthesizes the copy, finds the register inputs whose
   function changed, and maps the new logic onto the spare types, each gate on
   the nearest free spare of its type, with chains of spare buf_4 on long nets.
   Its report (``build/cma/metal/patch/patch.txt``) lists the spares used and
   the estimated load of every new net.
3. ``make eco-metal`` connects the spares on the base's routed database and
   routes again only the nets whose pins changed. It stops with an error if any
   cell was added, removed, resized or moved.
4. Sign it off with a configuration like ``signoff/cma_metal.toml``, whose
   ``[frozen]`` table keeps the base layers, pins, pin order and outline, and
   whose goal allows no changed cell, and run the own checks (``make
   own-checks-metal``): the spares used and left against the base, the masked
   proof against the base, scan shift, four-state outputs and insertion delay.

Revision 0x434D4103 used 36 spares (10 xnor2, 3 nand4, 2 nor2, one a21oi,
3 inverters and 17 buf_4, all in the west group) and rerouted 72 nets; 421
spares are left, 31 diodes and 20 flops among them. Neither the spares nor
the change moved the timing that you see: both levels keep the frame
counter's setup slack at ss (+0.234 ns), hold slack at ff (+0.091 ns),
insertion delay (3.373 ns at ss), port-register skew (0.445 ns), power of the
workload (119.5 mW) and IR drop (0.48% VDD, 0.46% VSS), within a millivolt and
a few picoseconds (runs r13 and r14). The ports, protocols, port budgets and
scan chains of both are those of the frame counter.


100 MHz grade
-------------

``cma_fast`` (views in ``build/cma/views/fast``) is the block for the product
grade that runs the shared clock root at 100 MHz. It is revision 0x434D4103,
with the same function, register map, ID, ports, protocols, outline, pins and
pin order, laid out afresh at 10 ns under the updated kit. Swap it for
``cma_metal`` or ``cma_spare`` in the same place; the views have the same file
names. Software can't tell the two apart. Its netlist differs from revision
0x434D4103's in the counter step of the bank slices, in the clock tree and in
the repair cells, so an ECO of the 80 MHz levels does not carry over to it.

The port budgets keep their share of the period: tag_* 4.0 ns, rdo_* 5.0 ns,
scan_* and test_mode 8.0 ns in mode func, with the same drivers and loads as
in the table above. The register port keeps 18 ns on reg_clk at 25 MHz, and
mode shift is unchanged at 25 MHz on both clocks. In mode func both resets and
the crossings between the clocks are bounded to 10 ns; in mode shift the
crossings keep 12.5 ns.

=============  =====================================
Corner         ``cma_fast``, clk latency (ns)
               min / mean / max
=============  =====================================
ss_100C_1v60   1.935 / 3.110 / 3.468
tt_025C_1v80   1.130 / 1.754 / 1.962
ff_n40C_1v95   0.778 / 1.183 / 1.323
=============  =====================================

The port registers sit within 0.43 ns of the mean arrival at ss in mode func.
The clk chain heads carry one to four clkbuf_2 on their clock pins, which
bring them near the mean arrival; the chains and their lengths are those of
revision 0x434D4103 with other first flops. The workload's power is 151.2 mW
at tt, against 119.5 mW for revision 0x434D4103 at 80 MHz, with each SRAM at
its kit Liberty's clock power at 100 MHz and the specification's 7.5 mW
besides (see the section Power budget), and the block's static IR drop is
0.60% on VDD and 0.58% on VSS of the 3% budget. The figures are those of run
r18.

The grade's timing views agree with its layout's timing as the sign-off
timer sees it, as the other levels' do. Every port arc that ``make
check-views`` compares stands within 0.004 ns of it, and the hold constraints
of tag_valid within 0.0004 ns (run r22). The router writes them
with its timer set to take each input of a gate on its own, as the sign-off
timer does.

The grade's views of release 1.3 were written with the router's default, under
which two inputs of an o22ai_2 on tag_valid's hold path that carry one signal
count as switching together, faster than the cell's Liberty table. Their hold
constraints of tag_valid stand above the layout's timing by the figures below,
so they ask more hold margin of your tag_valid driver than the block needs. If
you took those views, build them again with ``make views``.

=============  ================  ===========  ===========  ===========  ===========
Corner         tag_valid, hold   View of 1.3  View now     Layout       Difference
                                 (ns)         (ns)         (ns)         of 1.3 (ns)
=============  ================  ===========  ===========  ===========  ===========
ss_100C_1v60   rise              2.0196       1.9307       1.9303       +0.0893
ss_100C_1v60   fall              2.1281       2.0371       2.0368       +0.0913
tt_025C_1v80   rise              1.2147       1.1581       1.1581       +0.0566
tt_025C_1v80   fall              1.2483       1.1923       1.1922       +0.0561
ff_n40C_1v95   rise              0.8577       0.8226       0.8226       +0.0351
ff_n40C_1v95   fall              0.8552       0.8357       0.8358       +0.0194
=============  ================  ===========  ===========  ===========  ===========

The views of 1.3 and the layout's figures come from run r22,
which built the grade's views again from the same DEF as in release 1.3 and
repeated the differences of run r19. The views now come from run
r22. Each figure is the constraint at the smallest clock and data
slews of the model's table.

Compact level
-------------

``cma_compact`` (views in ``build/cma/views/compact``) is the block for the
chip's low-cost derivative, whose slot is at most 3,200 x 1,600 um. It is
revision 0x434D4103, with the same function, register map, ID, ports,
protocols and constraints, laid out afresh at 12.5 ns under the updated kit.
The port budgets, drivers and loads are those of the table above, and the
pins keep their edges and their order along each edge. What changes for you is
the outline, the pins' places and the supply pins, so the chip's floorplan
and its wiring to the block must follow the compact views, not the released
ones. Its netlist and layout share nothing with the other levels, so their
ECOs do not carry over to it.

The outline is 3198.72 x 1599.36 um, still 2:1 with its long edge south, and
the abstract obstructs the whole block as the released one does. Banks 0 to 3
form the north row and banks 4 to 7 the south row. The singles memory stands
in the band between the rows at its east end.

=====  ===================================  =============  ======================================
Edge   Pins                                 Layer          Span
=====  ===================================  =============  ======================================
south  tag_valid, tag_ready, tag_data       met2           x 1567.5 to 1630.9 um, in the tag
                                                           channel between B5 and B6
east   rdo_valid, rdo_ready, rdo_data,      met3           y 753.8 to 854.4 um
       rdo_last
west   register port, clk, reg_clk,         met3           y 504.9 to 1102.6 um, clk at 804.1 um
       resets, scan and test pins
west,  VDD and VSS                          met5           54 pins of each net on each edge
east
=====  ===================================  =============  ======================================

The pin-order file lists the signal pins in the released order along each
edge (``make check-views`` compares it with the tape-out base's), with the
compact level's coordinates.

=============  =====================================
Corner         ``cma_compact``, clk latency (ns)
               min / mean / max
=============  =====================================
ss_100C_1v60   2.099 / 2.713 / 3.010
tt_025C_1v80   1.182 / 1.532 / 1.697
ff_n40C_1v95   0.802 / 1.041 / 1.151
=============  =====================================

The latency is lower than the released levels' (3.373 ns at ss), because the
trunk spans only the band west of the singles memory. Balance the neighbours
against these figures. The port registers sit within 0.395 ns of the mean
arrival at ss in mode func, and the clk chain heads carry one to four clkbuf_2
on their clock pins as the 100 MHz grade's do. The workload's power is
119.8 mW at tt, and the block's static IR drop is 0.39% on VDD and 0.37% on
VSS of the 3% budget, fed at the 54 strap ends of each net on each side. The
figures are those of run r21.
