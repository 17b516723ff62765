Coincidence matrix accumulator: integration notes
=================================================

The block ``cma`` is placed once on the die, between the TDC readout datapath
on its south side and the host-link serializer to its east. It shares the clock
root of both neighbours. The register master connects on the west edge. The
ports and their protocols are specified in the interface document, and the
floorplan is derived in the specification.

The frozen design is signed off at its targets (run r05 of the run records).
The ECO for the kit update has not been made yet, and the hand-off views other
than the GDS, netlist and SDC are not yet built. Figures that rest on the SRAM
macros are estimates, because the kit gives only a typical timing model and no
characterized power for them. The frozen outline is 3655.68 x 1827.84 um.

Outline and edges
-----------------

The block is a 2:1 rectangle with its long edge south. The specification
derives the planned size, and the outline is fixed at RTL freeze and given by
the LEF abstract. Two rows of SRAM macros run along the north and south edges,
with the logic band between them. The pins sit on the south, east and west
edges, and the north edge has none. Signals inside the block use met1 to met4,
and met5 carries only the block grid.

Pins
----

=====  ==================================================  ===============================================
Edge   Pins                                                Position
=====  ==================================================  ===============================================
south  tag_valid, tag_ready, tag_data                      tag channel between the macros B5 and B6, facing
                                                           the TDC readout datapath
east   rdo_valid, rdo_ready, rdo_data, rdo_last            height of the logic band, towards the host link
west   reg_req, reg_we, reg_addr, reg_wdata, reg_ack,      height of the logic band, beside the register
       reg_rdata                                           block
west   clk, reg_clk, rst_n, reg_rst_n                      height of the logic band, clk at the entry of the
                                                           clock trunk
west   scan_en, test_mode, scan_in, scan_out               height of the logic band
=====  ==================================================  ===============================================

The pin-order file delivered with the views gives the exact order and position
of every pin. Pins and their order do not change in the ECO.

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
sky130_fd_sc_hd.

Clocks
------

clk enters on the west edge and runs east on a trunk along the middle of the
logic band. Its insertion delay, from the clk pin to every register and SRAM
clock pin, is at most 3.5 ns at every corner, before and after the ECO. The
TDC readout datapath and the host-link serializer balance their own insertion
delay against this figure, so that the port budgets above hold. The insertion
delay is measured on every routed layout, SRAM clock pins included.

reg_clk is asynchronous to clk and reaches only the register block at the west
pins. The register master's clock needs no balance against clk.

Resets
------

rst_n resets the core and reg_rst_n the register side. Both are asynchronous
and active low, and each may be asserted alone and at any time, without a
relation to either clock. The block synchronizes each release in its own
domain, so you need no synchronizer outside it. What each reset does
at the ports is specified in the interface document. Note these consequences
for the chip:

- After every release of rst_n, tag_ready stays low while the block clears its
  memories (STATUS.CLEARING). The TDC readout datapath must hold its beats until
  tag_ready rises.
- rst_n does not reset the register side. A register access may wait through
  rst_n and is then carried out once after release.
- reg_rst_n does not stop accumulation. The core keeps counting while the
  register side is in reset.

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
edges of the block, and the chip grid must join them at those ends. The block
cannot be fed from its north and south edges.

The block's own static IR drop is limited to 3% of the supply on each rail,
measured from the west and east strap ends inward. A cell inside the block sees
this drop added to the drop of the chip grid up to the strap ends, so the chip
must budget its own grid with the block's share included.

The SRAM macros have no characterized power. Each of the nine macros is counted
at 6 mW at full activity in the power and IR analysis, and the block's power
and IR figures are estimates.

Scan
----

The block has eight scan chains on scan_in[7:0] and scan_out[7:0]. Chains 0
to 6 are clocked by clk and chain 7 by reg_clk. Shift runs at 25 MHz on both
clocks with scan_en and test_mode high. In functional operation the chip must
hold scan_en and test_mode low. The chains use mux flops, and the clock gates
pass the clock whenever scan_en is high. The chain lengths are known once the
chains are stitched after placement.

Hand-off views
--------------

=======================  ==========================================================
View                     Use
=======================  ==========================================================
GDS                      layout for the chip's merge, DRC and LVS
LEF abstract             outline, pins, obstructions and supply straps for placement
Liberty timing model     timing of the block at the sign-off corners
netlist                  gate-level Verilog of the block
SPEF                     extracted parasitics of the block
SDC                      the block's constraints by mode, for chip timing
pin-order file           order and position of the pins on each edge
=======================  ==========================================================

The views are built by make from the routed database, for the frozen design
and for the ECO. None of them has been built yet.
