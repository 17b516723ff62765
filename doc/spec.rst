Coincidence matrix accumulator: specification
=============================================

The block ``cma`` counts coincident photon pairs in the 64x64 SPAD imager. The
TDC readout datapath delivers time-tagged hits on the south edge, and only for
pixels that fired, in the event-driven manner described in "A 100-fps,
Time-Correlated Single-Photon-Counting-Based Fluorescence-Lifetime Imager in
130-nm CMOS", section II.D. The block keeps the hits of the current and the
previous frame that fall inside a 16x8 region of interest, forms every pair of
them inside an arrival-time window, and adds a signed weight for each pair into
a coincidence matrix held in eight SRAM banks. You read the matrix and the
per-pixel singles over a stream port on the east edge, towards the host link,
and set the block up over a register port on the west edge.

Everything that is seen at the ports and registers, including the bin numbering,
the weights, the reset behaviour and the register map, is specified in the
interface document ("Coincidence matrix accumulator: interface").

The block is one flat level in sky130hd with nine SRAM macros from the kit. It
runs at 80 MHz at the slow corner (ss, 1.60 V, 100 C) and holds about 34,000
standard cells. A later kit update is absorbed as an ECO on the frozen database.

Units
-----

================  ===========================  ==================================================================
Unit              Instance                     Function
================  ===========================  ==================================================================
ingest            ``u_ingest``                 skid buffer behind tag_ready, region test and 7-bit index,
                                               current and previous hit tables, excess count, singles increments
pair generator    ``u_pairgen``                table scan in chunks of 8 entries, window test, diagonal skip,
                                               bin number and weight, 8 update lanes
crossbar          ``u_crossbar``               8 lanes into 8 bank queues of depth 8, up to 4 entries per queue
                                               and cycle
bank slice        ``g_slice[0..7].u_slice``    read-modify-write of one 512x32 bank, one operation per cycle
singles slice     ``u_singles``                the same pipeline on the 256x32 macro, two-entry request queue
readout           ``u_readout``                read-clear sequencer, return path, output FIFO of depth 8
register block    ``u_registers``              reg_clk pin registers, four-phase handshake into clk, control and
                                               status registers with frame-boundary shadows
wrappers          ``cma_clock_gate``,          clock gates, 2-flop synchronizers, reset synchronizers
                  ``cma_sync``,                (``u_reset_core`` on clk, ``u_reset_reg`` on reg_clk), SRAM
                  ``cma_reset_sync``,          wrappers (``u_ram``, with the macro as ``u_sram``)
                  ``cma_bank_ram``,
                  ``cma_singles_ram``
================  ===========================  ==================================================================

The sizing parameter is ``HITS_PER_FRAME`` (H), the number of hits kept per
frame. It is accepted from 12 to 24, and every unit works for any value in that
range.

Data flow
~~~~~~~~~

tag_ready comes from a register. An accepted beat enters a two-beat skid
buffer, and the ingest takes up to two lanes per cycle from it, in order. A hit
inside the region is written into the current table with its index and time,
and one increment is sent to the singles slice. The singles queue has two
entries, and the ingest stores no more hits in a cycle than the queue has room
for.

The pair generator works on a frame while the ingest is still filling it. For
each stored hit it scans the earlier entries of the current table and then the
whole previous table, eight entries per cycle. Every entry that passes the
window test and holds a different index gives one update lane, with its bank,
address, half and weight. The crossbar takes each lane into the queue of its
bank. Of the lanes that address one bank, the lowest-numbered ones are taken
first, up to four in a cycle and up to the free entries of the queue. A group of
lanes advances only when all of its lanes have been taken, so the generator
stalls while a queue is full. Each bank slice pops one update per cycle and adds
it into its macro.

At a frame marker the ingest waits until the generator has read every table
entry of the frame (``generator_drained``). It then pulses ``frame_swap``, the
current table becomes the previous one, and the current table starts empty. The
lanes after the marker wait in the skid buffer until that cycle, so no hit is
lost at a frame edge in either lane. The register block loads the active region
and window from the written values on the same pulse. When the region changes,
the previous table is emptied instead.

Memory map
----------

The interface document defines the bin number k of a pair and the word
``w = k >> 1`` that holds it. The word is spread over the banks by its low
bits:

===========  ==============  ====================================
Field        Taken from      Range
===========  ==============  ====================================
half         k[0]            0 for bits [15:0], 1 for bits [31:16]
bank         w[2:0]          0 to 7
address      w[11:3]         0 to 507
===========  ==============  ====================================

Each bank therefore uses 508 of its 512 words. For example, the pair of indices
0 and 1 is bin 0, in the low half of address 0 of bank 0, and the pair 126 and
127 is bin 8127, in the high half of address 507 of bank 7. Consecutive words
lie in consecutive banks, so the bins of one hit against a run of neighbouring
indices spread over all eight queues.

The singles count of index i is word i of the singles macro. Words 0 to 127 are
used, and the upper half of the macro holds zeros.

Bank slice pipeline
-------------------

A bank slice performs one operation per cycle. The operation is an update from
the head of its queue or a read-clear from the readout sequencer. Cycle t is the
cycle in which the operation is selected.

=====  ==================  ======================================================================
Cycle  Place               Action
=====  ==================  ======================================================================
t      centre of the band  select a read-clear if one is offered, else pop the queue head
t+1    beside the macro    transport register drives port 1 (csb1 low, addr1)
t+2    macro               read, dout1 valid after the falling edge, read-data register at the
                           dout1 pins captures at the end of the cycle, forwarding match
                           computed and registered
t+3    beside the macro    forward, add, port-0 inputs (csb0, web0, addr0, din0) settle and are
                           latched at the end of the cycle
t+4    macro               write at the falling edge
=====  ==================  ======================================================================

An update adds its weight to the selected 16-bit half with signed saturation and
writes the whole word back, with the other half unchanged. A read-clear sends
the old word to the readout and writes zero. Port 1 only reads, port 0 only
writes, and wmask0 is tied to all ones.

Forwarding
~~~~~~~~~~

Take an update A selected in cycle t. The next operation of the slice reads
its word in t+3, one cycle before A is written in t+4. The operation after that
reads in t+4, in the cycle whose opening edge latches A's write, and the macro
is not guaranteed to return the new word then. When either of them addresses
the same word as A, it must take A's result from the add stage and not from the
macro. The add stage keeps the last two words that it wrote, with their
addresses, and uses the newer one whose address matches. If neither matches, it
uses the read-data register. The match is computed a cycle ahead and registered,
so the add stage sees only a registered mux select in front of the adder. Back
to back updates of one word therefore run at one per cycle without a stall.

Singles slice
~~~~~~~~~~~~~

The singles slice runs the same pipeline on its 256x32 macro, fed by its
two-entry queue. An update adds 1 to a 32-bit unsigned count with saturation at
0xFFFFFFFF.

Ordering and clear-on-read
--------------------------

A readout is a sequence of read-clears. The sequencer sits beside the queues
and issues at most one read-clear per cycle, for the matrix words in word order
and then for the singles words. A read-clear takes the selection slot of its
slice in cycle t, and the queue waits that cycle. It passes through the same
pipeline and the same forwarding as an update. An update selected before it is
therefore in the returned word, and one selected after it is added to the zeroed
word and appears in the next readout.

Every slice returns its old word after the same fixed number of cycles. The
words travel to the output FIFO beside the east pins. The sequencer issues a
read-clear only while the FIFO has a credit for it, counting the words in flight
and the words already in the FIFO, so the FIFO cannot overflow while rdo_ready
is low. Because consecutive words lie in consecutive banks, a readout at full
rate takes one selection slot in eight from each bank.

The order in which the updates of one bin are applied is free. The interface
document gives the bound on a saturated result.

Zeroing after reset
-------------------

rst_n does not clear the macros, and their contents at power-up are random.
After every release of rst_n, each slice writes zero to every word of its macro,
one word per cycle, unused words included (512 in a bank and 256 in the singles
macro). Each slice raises ``clearing`` meanwhile. The OR of these outputs keeps
tag_ready low, holds back a START until the sweep ends, and reads as
STATUS.CLEARING.

Throughput
----------

With a full previous frame, a frame of H hits gives H(H-1)/2 pairs within the
frame and H\ :sup:`2` pairs with the previous frame. At H = 16 that is 120 plus
256, or 376 pairs. The requirement of 4 bin updates per cycle then gives 94
cycles per frame, so the block keeps up with about 850,000 frames per second at
80 MHz.

The generator issues one chunk per cycle. Stored hit p (p = 0 to H-1) takes
ceil(p/8) chunks of the current table and ceil(H/8) chunks of the previous one.
At H = 16 the current table takes 0 + 8 x 1 + 7 x 2 = 22 chunks and the previous
table 16 x 2 = 32, so a frame needs at least 54 cycles. The generator alone could
therefore issue up to 7.0 updates per cycle. A cycle model with random pixels
in the region, the full window and queues of depth 8 gave 6.3 at H = 16.

The other values of H scale as follows:

======  =====  ======  =======================  =======================
H       Pairs  Chunks  Cycles at 4 per cycle    Frames per second
======  =====  ======  =======================  =======================
12      210    38      52.5                     1,520,000
20      590    93      147.5                    542,000
24      852    117     213                      376,000
======  =====  ======  =======================  =======================

The same cycle model gave 5.2 updates per cycle at H = 12, and 4.8 and 4.2 at
16 and 12 when a queue took two entries per cycle instead of four. Four entries
per cycle keep the target with margin at every H. At one increment per cycle the
singles slice needs H cycles per frame, fewer than the generator's chunks, and
the tag link carries a 16-hit frame with its marker in 9 beats. The sustained run of the testbench
measures the figure on 16-hit frames and prints ``FIGURE updates_per_cycle``.

Size and the choice of HITS_PER_FRAME
-------------------------------------

H is set after the first synthesis to the value in 12 to 24 that brings the
cell count nearest 34,000. The plan's estimates add up to about 30,100 cells at
H = 16 before scan and repair.

The table gives the cells of each unit at the first synthesis (H = 16), at the
chosen value (H = 24), and at H = 24 after the slice's counter step was
rebuilt for timing (run r03). Counts are standard cells of the synthesized
netlist before scan, taps and repair, with each unit's clock gates included.

==========================  =============  ==============  ==============  ==============
Unit                        Estimate H=16  Synthesis H=16  Synthesis H=24  H=24, run r03
==========================  =============  ==============  ==============  ==============
ingest                      2,000          1,317           1,827           1,791
pair generator              7,000          3,626           4,003           3,889
crossbar                    8,000          6,988           6,968           7,027
bank slices (8)             6,400          4,090           4,153           4,880
singles slice               900            498             502             504
readout                     2,500          928             962             953
register block              1,800          472             474             472
wrappers, top               1,500          52              63              58
total                       30,100         17,948          18,952          19,574
==========================  =============  ==============  ==============  ==============

The design needs fewer cells than planned because the pair generator computes
the bin number from a constant table of row offsets instead of a multiplier,
and the slices and the readout came out near two thirds of their estimates.
Raising H adds table entries in the ingest and wider selects in the pair
generator, about 125 cells per step of H, so no value in the accepted range
reaches 34,000. HITS_PER_FRAME is set to 24, the value that comes nearest. No
logic is added to reach the estimate. A frame of 24 hits gives
24 x 23 / 2 + 24\ :sup:`2` = 852 pairs, and the throughput target applies to
16-hit frames as before.

Register block
--------------

The register block has a reg_clk side at the west pins and a clk side that holds
the registers. Every register port pin is registered on reg_clk. While the
handshake is idle, the reg_clk side loads ``held_we``, ``held_addr`` and
``held_wdata`` from the pin registers, and it raises ``request_level`` when the
registered reg_req is high. The clk side sees the level through a 2-flop
synchronizer. While the core is out of reset it carries the access out in one
cycle, by writing a register or by capturing the read value in ``read_data``,
and then raises ``acknowledge_level``. The reg_clk side synchronizes the
acknowledge, loads reg_rdata from read_data and raises reg_ack. When the master
drops reg_req, request_level falls, then acknowledge_level, and reg_ack falls
with the synchronized acknowledge.

The clk side of the handshake is not reset by rst_n, so an access that waits
through rst_n is carried out once after release and one carried out before is
not repeated. A write to REGION or WINDOW goes to a staged register, which reads
back, and the active value loads from it on frame_swap.

Clocks, resets and modes
------------------------

The two clocks are asynchronous to each other.

=========  ==========  ==========  ===================  ===================
Clock      func        shift       Setup uncertainty    Hold uncertainty
=========  ==========  ==========  ===================  ===================
clk        12.5 ns     40 ns       0.375 ns             0.05 ns
reg_clk    40 ns       40 ns       1.0 ns               0.05 ns
=========  ==========  ==========  ===================  ===================

=======  =======  =========
Mode     scan_en  test_mode
=======  =======  =========
func     0        0
shift    1        1
=======  =======  =========

scan_en and test_mode are held by case analysis in each mode.

Each reset is asserted asynchronously and released through ``cma_reset_sync``
in its own domain, two edges after the pin rises. With test_mode high the
synchronizer passes the pin straight through, so the tester controls the resets
during scan. rst_n gives ``core_reset_n``, which clears the control registers of
every unit in the clk domain except the clk side of the register handshake.
reg_rst_n gives ``reg_reset_n`` for the reg_clk side. The handshake and its
reset rules are described in the section on the rules settled in the design
review. Wide datapath registers (table, queue, FIFO and pipeline entries) have
no reset.

Crossings
~~~~~~~~~

The only signals that cross between the clocks belong to the register handshake
and the resets.

=====================================  ===========  ===========  ==========================================
Signal                                 From         To           Scheme
=====================================  ===========  ===========  ==========================================
``request_level``                      reg_clk      clk          2-flop synchronizer
``held_we``, ``held_addr``,            reg_clk      clk          held data, loaded only while the
``held_wdata``                                                   handshake is idle
``acknowledge_level``                  clk          reg_clk      2-flop synchronizer
``read_data``                          clk          reg_clk      held data, loaded into reg_rdata when the
                                                                 synchronized acknowledge rises
reg_rst_n level                        pin          clk          2-flop synchronizer, used as a synchronous
                                                                 clear of the clk side of the handshake
rst_n                                  pin          clk          ``u_reset_core``
reg_rst_n                              pin          reg_clk      ``u_reset_reg``
=====================================  ===========  ===========  ==========================================

Because the register port pins are registered on reg_clk, all port paths of
the register port stay within reg_clk and every crossing runs from flop to
flop. The raw reset pins reach only the synchronizers. Each crossing is
constrained by a set_max_delay of one clk period with set_false_path -hold.
Held data is qualified by a level that passes two
synchronizer flops after it, so this bound leaves every held bit settled before
the other side can use it.

Clock gating
~~~~~~~~~~~~

Every register group of 8 bits or more that loads under an enable is clocked
through ``cma_clock_gate``. The wrapper holds one ``sky130_fd_sc_hd__sdlclkp_4``
with its test enable (SCE) on scan_en, so every gated clock runs during shift.
Table and queue entries, FIFO entries, configuration registers, held handshake
data and pipeline data registers are gated in this way.

Scan
~~~~

Scan uses mux flops in eight chains. Chains 0 to 6 hold the clk flops in
balanced lengths, and chain 7 holds the reg_clk flops. scan_out is tied low in
the RTL, and the flow connects the chains after placement.

Floorplan
---------

Utilization is the area of the standard cells, taps and macros over the core
area. The core is sized from the macros and the estimated cells:

==================================================  =============
Item                                                Area
==================================================  =============
8 bank macros, 8 x 683.1 x 416.5 um                 2.28 mm\ :sup:`2`
singles macro, 479.8 x 397.5 um                     0.19 mm\ :sup:`2`
all macros                                          2.47 mm\ :sup:`2`
about 34,000 cells with scan and repair             0.42 mm\ :sup:`2`
core at 45% utilization                             6.4 mm\ :sup:`2`
==================================================  =============

At 2:1 with the long edge south, the core is about 3.58 x 1.79 mm. The outline
is measured from the first synthesis and fixed at RTL freeze.

The measured outline is given in the table below.

================  ==================  ==============================
Quantity          Planned             Measured (H = 24, run r05)  
================  ==================  ==============================
core              3.58 x 1.79 mm      3.532 x 1.714 mm
die               from the core       3.656 x 1.828 mm
utilization       45%                 45.0% at the floorplan
================  ==================  ==============================

The core is inset from the die edge by about 62 um on the west and east and
68 um on the north and south, which leaves room to route round the macros to
their far-side pins. Scan flops raise the utilization to 45.4% and placement
repair to about 47%.

Macro rows
~~~~~~~~~~

The macros stand in two rows along the north and south edges, with a logic band
between them. Neighbouring macros are at least 60 um apart.

=====  ====================================  ===========
Row    Macros, west to east                  Orientation
=====  ====================================  ===========
north  B0, B1, singles, B2, B3               MX
south  B4, B5, tag channel, B6, B7           N
=====  ====================================  ===========

The north row is about 3.45 mm long with its channels, which leaves some 65 um
at each end. In the south row the tag channel between B5 and B6 is about 0.6 mm
wide with the same end margins. The band between the rows is about 0.96 mm high
before keep-outs.

The orientation follows from port 1. dout1 may carry at most 27.6 fF in the
macro's Liberty, which a wire of a few hundred microns exceeds. The macro's top
edge holds dout1, clk1 and the low bits of addr1, so each row is turned to face
that edge into the band, and the read-data registers sit right at the dout1
pins. csb1 and the middle bits of addr1 lie on the macro's right side, and the
top bits of addr1 on its bottom edge. Port 0 (din0, wmask0 and the low address
bits on the bottom edge, the rest of addr0 with csb0, web0 and clk0 on the left
side) is driven round the macro from the band through the side channels, on the
full-cycle add-and-write path. The singles macro keeps the same top edge but
has only addr1[0] there, and its clk0 is on the bottom edge.

Logic band
~~~~~~~~~~

===============================================  ==================================================
Unit                                             Place
===============================================  ==================================================
ingest                                           south centre, above the tag pins
pair generator, crossbar, queues, sequencer      centre of the band
bank slice                                       against the top edge of its macro
singles slice                                    against the top edge of the singles macro
readout FIFO and stream registers                against the east pins
register block and ``u_reset_reg``               against the west pins
``u_reset_core``                                 beside the clk and rst_n pins
===============================================  ==================================================

Every unit boundary that crosses the band is registered at both ends, and the
transport register of each slice sits beside its macro.

Pins
~~~~

=====  =============================================================  =====
Edge   Pins                                                           Count
=====  =============================================================  =====
south  tag_valid, tag_ready, tag_data[47:0], in the tag channel       50
east   rdo_valid, rdo_ready, rdo_data[31:0], rdo_last                 35
west   clk, rst_n, reg_clk, reg_rst_n, reg_req, reg_we,               105
       reg_addr[15:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0],
       scan_en, test_mode, scan_in[7:0], scan_out[7:0]
north  none
=====  =============================================================  =====

The west and east pins lie within the height of the logic band, since the
macros take the ends of both rows.

Power grid
~~~~~~~~~~

Signals use met1 to met4. The block grid uses met4 straps, which run vertically
between the macros, and met5 straps, which run horizontally above them and
cross the macros. The supply rings of the macros on met4 are joined to the met5
straps. Met5 is the horizontal layer in sky130, so its straps end at the west
and east edges, and the block grid is fed at those strap ends. Each met5 strap
spans about 3.58 mm, and the highest drop is expected near its middle. The IR
analysis places its sources at the west and east strap ends. The drop is held
to 3% on each rail at sign-off's power of the sustained workload in mode func
at the typical corner. In that figure each SRAM counts with the clock power of
the kit's Liberty, which is the same under every condition of csb and web and
so is charged on every clock edge whether the macro is accessed or not (about
4.4 mW for a 2 kB macro at 80 MHz), and with the specification's estimate of
6 mW at full activity (7.5 mW at 100 MHz) added on top of it. The IR drop is
thus computed at more macro power than the estimate of 6 mW for each SRAM,
which is on the safe side. The macros' power remains an estimate, since the
kit's figure does not follow their accesses; the standard cells' power rests
on the cell library's characterized power and the workload's activity.

Clock tree
~~~~~~~~~~

clk enters on the west edge at the height of the band. A trunk on met3, the
horizontal layer, runs east along the middle of the band with double width and
double spacing. Branches on met4 run north and south from it to the slices and
to the clock pins of the macros. clk feeds both clk0 and clk1 of every macro.
The insertion delay of clk is held to 3.5 ns at every corner, SRAM clock pins
included, before and after the ECO, because the TDC readout datapath and the
host-link serializer balance against it. reg_clk reaches only the register
block, which sits at the west pins, and has a small local tree.

The limit holds the plain late latency: the longest arrival from the clk port
to a register or SRAM clock pin at the corner's own delays, without the 5% OCV
derate. The neighbours are balanced against the block's nominal latency, and
the chip's timing derates every branch of the shared clock, the block's
included, so a derated figure here would count the derate twice. The derated
figure is reported beside it for information.

The tree was built for 3.20 ns at the slow corner (derated 3.36 ns). The kit
update adds 0.17 ns, not the 0.06 to 0.08 ns first estimated, because the
branches and leaves run on met1 to met3 as well as the trunk: the frozen
layout reaches 3.37 ns under the update (derated 3.54 ns), and the ECO leaves
it there.

Timing budgets
--------------

Port paths are timed from the mean clock arrival at the block's registers.

=================  ============  =============  ===========
Port group         Input delay   Output delay   Clock
=================  ============  =============  ===========
tag_*              5.0 ns        5.0 ns         clk
rdo_*              6.25 ns       6.25 ns        clk
reg_*              18 ns         18 ns          reg_clk
scan_*, test_mode  10 ns         10 ns          either
=================  ============  =============  ===========

The tag link has its neighbour adjacent, while the host link lies across the
die and gets half the period. A register port path has 21 ns left inside the
block after the uncertainty of reg_clk.

SRAM read
~~~~~~~~~

Read data leaves the macro after the falling edge of the cycle in which it
registered the address. The kit has only a typical Liberty for the macros, so
the slow corner is estimated by derating it 10%.

===================================================  ==========
Step                                                 Time
===================================================  ==========
falling edge of clk                                  6.25 ns
dout1 delay, 0.4 to 0.5 ns typical, derated 10%      0.55 ns
data at the dout1 pins                               6.8 ns
next rising edge less setup uncertainty              12.1 ns
left for the wire, register setup and OCV            5.3 ns
===================================================  ==========

About 5 ns remain for the short wire from dout1 to the read-data register. Note
that the same Liberty sets a transition limit of 0.04 ns on addr0 and addr1,
which the electrical check applies to the address drivers beside each macro.

Add and write
~~~~~~~~~~~~~

The add stage has one full cycle from the read-data register through the forward
mux and the 16-bit saturating adder, round the macro to din0. The forward select
comes from a register. Placed timing at the slow corner, with scan flops, clock
gates, 5% OCV and the uncertainties, must be within 5% of the clk period before
clock tree work starts.

Kit update
----------

The kit update is applied by script over the installed kit and only tightens
it. It bans these cells:

- sky130_fd_sc_hd__dlygate4sd*, sky130_fd_sc_hd__dlymetal6s* and
  sky130_fd_sc_hd__clkdlybuf4s*
- sky130_fd_sc_hd__clkbuf_1 and sky130_fd_sc_hd__clkinv_1
- sky130_fd_sc_hd__lpflow_clkbufkapwr_1 and sky130_fd_sc_hd__lpflow_clkinvkapwr_1

It also raises the wire capacitance of met1 to met3 by 15%, in placement,
routing and extraction alike: ground, fringe and coupling terms together.
Resistance, li1, met4 and met5 stay as installed. The frozen design uses none
of the banned cells from its first run, repairs hold with buffers, and keeps
10% setup margin on paths whose delay is mostly met1 to met3 wire. A path's
wire share is the rise of its data path delay under the update over 15% of its
delay with the installed kit; every path of share 0.5 or more keeps at least
30% of the period under the update (``make wire-margin``).

``make kit`` writes the updated views under ``build/cma/kit``: the Liberty of
the slow, typical and fast corners and the cell LEF without the banned cells,
and the technology LEF, the layer values of placement and routing and the
extraction rules of the three corners with the new capacitance. The installed
kit is only read. ``make check-kit`` compares the copies with the kit.

ECO
---

The ECO (``make eco``) starts from the frozen routed database, which make
rebuilds from the frozen RTL and scripts, and changes it in place under the
updated views. It may resize cells, insert or remove buffers, resize existing
clock-tree cells, repair hold by buffers and sizing, move changed cells locally
for legality, reroute the nets whose pins changed, repair antennas and fill the
rows again. It builds no new clock tree and does not place the design again:
every cell that it does not change is locked while the changed ones are
legalized, and only the wires of changed nets are removed before routing.

The ECO must meet these limits:

==================================  ==============================================
Item                                Limit
==================================  ==============================================
banned instances                    none
changed standard cells              under 8% of the frozen layout's standard
                                    cells without filler, tap and decap cells
                                    (29,902), added, removed, resized and moved
                                    counted together
outline, macros, pins, pin order    unchanged
logic                               equivalent to the frozen routed netlist
insertion delay                     3.5 ns at every corner, as above
all other limits                    as for the frozen design
==================================  ==============================================

Its sign-off configuration (``signoff/cma_eco.toml``) includes the same locked
limits, reads the updated Liberty and rules at each corner and the updated
LEF, and compares the result with the frozen layout. The project's own checks
cover the banned instances, the macros, the equivalence with the frozen
netlist, scan shift, four-state outputs and the insertion delay on the ECO's
layout (``make own-checks-eco``).

Frame counter
-------------

Revision 0x434D4102 adds FRAMES at 0x18, which counts the frame markers that
the ingest processes, so that the host can turn the matrix and the singles
into rates. The interface document gives the register and the host sequence.
The change is made on the signed-off ECO layout as a functional ECO, while the
frozen design and the ECO stay as they are and rebuild unchanged.

The RTL, the testbench and its model are changed by patches in ``eco/frames``,
which make applies to copies under the build folder (``make frames-sources``).
The ingest registers its swap pulse in a new flop, and the register file's clk
side, beside the west pins, registers it once more, so the wire across the
band gets a whole cycle. The counter of 32 flops sits behind its own clock
gate, enabled by a FRAMES write or the registered pulse, and is cleared by the
core reset. A count appears in FRAMES three clk cycles after its marker.

The ECO (``make eco-frames``) is incremental. The copy is synthesized with the
frozen design's script, and ``flow/frames_patch.py`` compares that netlist
with the synthesis of the frozen RTL by simulating both, and the ECO's routed
netlist, on the same random words drawn bus by bus for every register and
port. Registers that are new, or whose inputs compute another function, are
the patch. Their input cones are taken from the new synthesis, and every gate
whose function some net of the routed netlist already computes is replaced by
that net, so only the new logic is added. Gates of the routed netlist that no
longer drive anything are removed. The result is proved by the sign-off's
equivalence and RTL checks on the configuration ``cma_frames``.

The layout script adds the patch to the ECO's routed database. The new clock
gate hangs on the trunk tap that feeds the register file's other gates and
drives its 32 flops through two clkbuf_16, 16 flops each, as the tree builder
put buffers below each of those gates. A gate on a leaf would add a leaf's
delay and pass the insertion-delay limit, and one buffer for all 32 flops gave
160 ps of clock slew at the typical corner, over the limit of 150 ps. The two pulse flops take the leaf of the nearest
ungated flop. The 34 new flops join the tails of chains 0 to 6, five at most on
each. The new cells are spread for wire length with every other cell locked,
then legalized. Slew, load, setup and hold are repaired on the patch's own
cells and by buffers on its nets, with every other cell kept as it is, and only
the nets whose pins changed are routed again.

The frame counter must meet these limits, with all others as for the frozen
design:

==================================  ==============================================
Item                                Limit
==================================  ==============================================
banned instances                    none
changed standard cells              under 2% of the ECO layout's standard cells
                                    without filler, tap and decap cells
                                    (29,918), added, removed, resized and moved
                                    counted together
outline, pins, pin order            unchanged
logic                               equivalent to the patched RTL; in mode func
                                    with reads of 0x00 and 0x18 masked, every
                                    output but scan_out equal to the ECO's
insertion delay                     3.5 ns at every corner
==================================  ==============================================

Its sign-off configuration (``signoff/cma_frames.toml``) includes the same
locked limits, reads the updated kit's views, and compares the result with
the ECO's layout. The own checks (``make own-checks-frames``) cover the
banned instances, the macros, the masked comparison with the ECO, the
counter's saturation in a unit bench, scan shift with the new chain lengths,
four-state outputs and the insertion delay.

Spare cells
-----------

The tape-out base ``cma_spare`` is the frame counter's routed layout with spare
cells added in its free rows, so that a later fix can be made in the metal and
via layers alone. No cell of the frame counter's layout is moved, resized or
removed, the scan chains stay as they are, and only the tie nets are routed.
The spares sit in islands. Each island has its own tie cell (conb_1), whose LO
output holds every spare input of the island low, and every spare output is
left open. Spare flops are on no scan chain.

The west group lies along the register file's row of cells (y 552 um) with
its islands 50 um apart. West islands stand where the register file's cells
do: the read multiplexer and port at x 175 to 325 um, the staged and active
registers at x 525 to 725 um, and the six window registers that the pair
generator pulled east, at x 1175 and 1225 um. Link islands at x 775 to
1125 um hold buffers for the long nets between the last two. The east group lies beside the
readout. Sparse islands cover the rest of the band and the channels between the
SRAMs on a 400 um grid. The contents were sized by a trial mapping of revision
0x434D4103 onto a draft inventory (run r13).

=======  =======  =======  =======  ======  ======  =======  =======  =======  ======  =====  =====  ========  =======  ======  =====
Kind     Islands  xnor2_1  nand2_1  nor2_1  mux2_1  a21oi_1  o21ai_1  nand4_1  nor4_1  inv_1  buf_4  sdfrtp_1  diode_2  conb_1  Cells
=======  =======  =======  =======  ======  ======  =======  =======  =======  ======  =====  =====  ========  =======  ======  =====
west     11       3        1        1       1       1        1        1        1       1      3      0         1        1       176
link     8        0        1        1       0       0        0        0        0       1      2      0         0        1       48
east     4        2        2        2       1       1        1        1        1       1      1      0         0        1       56
sparse   20       1        1        1       1       1        1        0        0       1      1      1         1        1       220
=======  =======  =======  =======  ======  ======  =======  =======  =======  ======  =====  =====  ========  =======  ======  =====

The counts are per island, and the 500 spares, tie cells included, are 1.7%
of the frame counter's 30,187 standard cells. Every spare is named
``spare_ISLAND_CELL_N`` and its tie cell ``spare_ISLAND_tie`` on the net
``spare_ISLAND_lo``, where the island's name starts with its kind's letter
(w, l, e or s). The inventory check (``make check-spares``) compares the layout
with this table and prints each island's distance from the register file and
from the readout.

Metal-only changes
------------------

Revision 0x434D4103 (``cma_metal``) is made on the tape-out base by a
metal-only ECO. ID reads 0x434D4103, and STATUS bit 4, PENDING, reads 1 while
the written REGION or WINDOW differs from the value in effect. The register
file already registers ``region_change``, which equals the region compare in
every cycle, so PENDING is ``region_change | (staged_window != active_window)``,
a 10-bit compare, an OR tree and a term of the read multiplexer.

The RTL, the testbench and its model change by patches in ``eco/metal`` on top
of those of the frame counter (``make metal-sources``). ``flow/metal_patch.py``
finds the register inputs whose function changed by comparing the syntheses of
the two RTL copies, as for the frame counter. Each keeps its old input where
the new function only adds to it (old input OR a net of the new synthesis) or
only takes from it (AND), which is found by simulation and proved by the
equivalence checker; otherwise the input's cone is rebuilt from the new
synthesis. The new gates are mapped onto the spare types alone by synthesis,
every spare counted as one cell, and each is given the nearest free spare of
its type, the west group first. The mapper groups the compares without knowing
where their registers stand, so inputs of gates are swapped where that
shortens the wires, each swap proved to keep the function. A net longer than
its driver can take within 0.45 ns at ss is driven through a chain of spare
buf_4, and a far branch of an existing net is tapped through a spare buf_4
where that loads the net less. The wired spares are proved equal to the new
logic. The layout script (``make eco-metal``) takes the used spares' inputs off
their tie nets, connects them, and routes again only the nets whose pins
changed, on met1 to met4. Antenna faults are bridged to a higher layer, never
given a new diode; one that bridging leaves stops the script, to be given a
spare diode in the patch. Revision 0x434D4103 had none. No cell is added,
removed, resized or moved, and the filler, the taps and the unused spares stay
as they are.

Both levels are signed off against the same locked limits as the frame
counter, under the updated kit, with these targets of their own:

==================================  ==============================================
Item                                Target
==================================  ==============================================
``cma_spare``: cells of the frame   logic and place of every cell unchanged, the
counter's layout                    spares excepted by name; netlist equal to the
                                    frame counter's synthesis
``cma_spare``: inventory            as the table above, every spare input on its
                                    island's tie net, no spare output connected
``cma_metal``: base layers          every cell, fill included, with its master,
                                    place and orientation; no cell added, removed,
                                    resized or moved
``cma_metal``: logic                equal to the synthesis of the patched RTL; in
                                    mode func every register paired with
                                    ``cma_spare`` and every output but scan_out
                                    equal to it, except on reads of 0x00 and 0x08
both: outline, pins, pin order      unchanged
both: scan, outputs after reset     every chain shifts, no unknown control output
both: insertion delay, port skew    3.5 ns at every corner, 0.5 ns
==================================  ==============================================

The own checks are ``make own-checks-spare`` (inventory, scan shift, four-state
outputs, insertion delay) and ``make own-checks-metal`` (the spares used and
left, the masked proof against ``cma_spare``, scan shift, four-state outputs,
insertion delay).

100 MHz grade
-------------

The chip's next product grade runs the shared clock root at 100 MHz, so the
block and both its neighbours move to a 10 ns period together. The grade is
the level ``cma_fast``: revision 0x434D4103, with its function, register map,
ID and ports exactly as released, implemented afresh at 10 ns at ss/1.60 V/100 C
under the updated kit. It keeps the released outline, pins, pin order and
macros, the 3.5 ns cap on the insertion delay at every corner, full scan, the
clock gates and the spare inventory of the tape-out base. Software can't tell
the grade from revision 0x434D4103. The five released levels stay as they are
and rebuild byte for byte.

The RTL is the released RTL with the patches of the frame counter, of revision
0x434D4103 and of the grade (``eco/fast``) applied to a copy by make
(``make fast-sources``). The layout runs the frozen design's stage scripts from
synthesis to routing in the grade's build folder with its own constraints and
the updated kit's views (``make fast``), then puts in the spare islands with
the tape-out base's script, and ``make fast-finish`` merges the GDS. Each
stage saves its database, and the DEF repeats byte for byte at a thread count
of 8.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

The constraint files ``cma_fast_func.sdc`` and ``cma_fast_shift.sdc`` name the
grade and read the released constraints, which take the period and the port
budgets from it. Every core-clock budget keeps its share of the period; the
register port and mode shift are unchanged.

=================================  ===============  ===============  ============
Item                               80 MHz           100 MHz          Share
=================================  ===============  ===============  ============
clk period, mode func              12.5 ns          10.0 ns
tag_* input and output delay       5.0 ns           4.0 ns           40%
rdo_* input and output delay       6.25 ns          5.0 ns           50%
scan_*, test_mode, mode func       10.0 ns          8.0 ns           80%
reg_* on reg_clk (40 ns)           18.0 ns          18.0 ns          unchanged
resets and crossings, mode func    12.5 ns          10.0 ns          one period
crossings, mode shift              12.5 ns          12.5 ns          unchanged
mode shift, both clocks            40 ns            40 ns            unchanged
SRAM power, each                   6 mW             7.5 mW           by frequency
=================================  ===============  ===============  ============

Counter step
~~~~~~~~~~~~

The slice keeps the released pipeline of the table in section Bank slice
pipeline: one update per cycle, back-to-back updates of one word included, 4
cycles from the queue head to the write, and the forward, the saturating add
and the write in one cycle. Two updates of one word selected at t and t+1 make
the path from the add stage's result through the forward multiplexer and the
step back to it a one-cycle loop however many stages the slice has, so the
grade shortens the step instead. Synthesis had built value + 2 and value - 1
as ripples of full adders, 7.56 ns of the worst 80 MHz path.

The grade's step flips bits. A step of +2 flips bit i (i >= 1) when bits i-1 to
1 are all one, and a step of -1 flips bit i when bits i-1 to 0 are all zero.
Each condition is the AND of a prefix of the word, built as a Kogge-Stone tree
of two-input ANDs in four levels, and the ends of the signed range come from
the same terms: 0x7FFE and 0x7FFF step up to 0x7FFF (bits 14 to 1 all one and
bit 15 zero) and 0x8000 stays (bits 14 to 0 all zero and bit 15 one). The
levels are kept as named wires, since synthesis, which does not see the wire
round the macro to din0, folded the unkept trees back into a chain of nand2
and nor2 gates (run r17). ``make check-fast-prefix`` checks in the synthesized
netlist that every level wire of the 16 steps is driven by a two-input cell
that reads the level below, and ``make check-fast-step`` compares the step
with the released one on every 16-bit value and both weights.

Scan, clock tree and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In mode func each chain ends on a gate with scan_en, so scan_out is constant and
the scan-port budget binds at the chain heads, from scan_in to the head's SCD
pin against the mean clock arrival. Each clk chain of the grade starts on a
flop without an asynchronous reset (SCD setup about 0.55 ns at ss against
0.80 ns), behind a clock gate of more than 16 flops, and on no stage of a
synchronizer. After the tree is built, a head that is clocked earlier than
0.1 ns past the mean arrival gets up to four clkbuf_2 on its own clock pin,
one at a time, so that its clock comes near the mean, where the port-register
skew bound and its scan_in budget count from.

The clock trunk is as released, an H of clkinv_16 along the band, but its nets
have 1.5 times the layers' width with their own spacing, and the lowest sink
clusters hold up to 40 sinks within 150 um. The port buffers are kept from
timing repair, which had replaced one by two inverters.

What differs from 80 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

Only timing and power differ. The cycle counts, the throughput in updates per
cycle, the latencies in cycles and the register map are those of revision
0x434D4103; the frame rate and power scale with the clock. The grade's
figures stand in the README's table of targets and, at every corner, in the
document "Coincidence matrix accumulator: levels"; the run records r16 to r18
give the trial, the changes and the final table against revision 0x434D4103
at 12.5 ns.

=========================================  ==========================================
Item                                       Target of ``cma_fast``
=========================================  ==========================================
sign-off                                   pass in both modes at every corner under
                                           the updated kit, against the locked limits
                                           of the grade
outline, pins, pin order                   those of ``cma_spare``
insertion delay, port skew                 3.5 ns at every corner, 0.5 ns
scan, outputs after reset                  every chain shifts, no unknown control
                                           output
spare inventory                            as the table in section Spare cells
kit                                        no banned cell of the update
throughput                                 at least 4 updates per cycle
=========================================  ==========================================

The own checks are ``make own-checks-fast``: floorplan and scan targets, the
layout against the tape-out base (no banned cell, SRAMs in place), the spare
inventory, the step's unit bench, the prefix structure, scan shift, four-state
outputs after reset and insertion delay.

Compact outline
---------------

The chip's low-cost derivative has a smaller die, and the block's slot shrinks
with it to at most 3,200 x 1,600 um, still 2:1 with the long edge south,
between the same neighbours and on the same 80 MHz clock root. The level
``cma_compact`` is revision 0x434D4103, with its function, register map, ID,
ports and pin order exactly as released, implemented afresh at 12.5 ns under
the updated kit in that slot. Every limit of this specification holds for it
except the outline and the starting utilization. The six released levels stay
as they are and rebuild byte for byte.

The RTL and the testbench are those of ``cma_metal``. The layout runs the
frozen design's stage scripts in the level's build folder with its own
settings (``flow/compact.tcl``: the die, the macro rows, the singles memory's
place, the utilization limit, the trunk's span and the spare islands) and the
updated kit's views (``make compact``), and ``make compact-finish`` merges
the GDS.

Sizes
~~~~~

The die is 3198.72 x 1599.36 um, on the row grid, with the released insets
of about 62 um west and east and 68 um south. The core is 3074.18 x
1471.52 um, 4.52 mm\ :sup:`2`. The macros alone take 54.5% of it, so the
45% starting utilization of section Floorplan can't hold. The level's own
limit is 65% at the floorplan, against the plan's 63% with the spares, and the
floorplan script stops above it. The cells take about 18% of the area outside
the macros.

================================  ==================  ==================
Quantity                          Released            Compact
================================  ==================  ==================
die                               3655.68 x 1827.84   3198.72 x 1599.36
die area                          6.68 mm\ :sup:`2`   5.12 mm\ :sup:`2`
core                              3531.88 x 1713.60   3074.18 x 1471.52
band between the rows             881 um              638 um
utilization at the floorplan      45.5%               60.3% (run r20)
================================  ==================  ==================

The released outline was set by the 45% rule, since the north row with the
singles memory needs only 3,452 um of the 3,532 um core.

Macro rows and band
~~~~~~~~~~~~~~~~~~~

A 3.07 mm core can't hold four banks and the singles memory in one row
(3.21 mm of macros alone), so the singles memory moves into the band.

=====  ==========================================  ===========
Row    Macros, west to east                        Orientation
=====  ==========================================  ===========
north  B0, B1, B2, B3, with three 114 um channels  MX
band   singles, at the east end, centred           N
south  B4, B5, tag channel, B6, B7                 N
=====  ==========================================  ===========

In the south row B5 and B6 stand 60 um from the outer banks, which leaves a
tag channel of 221 um for the 50 tag pins. The singles memory leaves about
120 um of band above and below it for the slices of B3 and B7 and its own,
and 100 um east of it for the readout's FIFO and stream registers beside the
east pins. Every bank keeps its read side facing the band. The singles
memory's read side (dout1 and clk1) faces the strip above it, and its write
side (clk0, din0) the strip below.

The pins keep the released edges and the released order along each edge. The
west and east pins lie within the band, the tag pins in the tag channel, and
clk at the band's middle, where the trunk starts.

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The singles memory covers the band's middle height at its east end, and its
LEF blocks met3 and met4 over nearly all of it, so the trunk ends 10 um west
of it. The eight taps stand at the centres of eight equal columns of the band
west of the macro, and the sinks east of them (the singles memory, the east
ends of B3 and B7, the readout) hang on the last tap, whose branches run
through the strips above and below the macro. The 3.5 ns cap on the insertion
delay holds at every corner, SRAM clock pins included.

The met5 straps shorten from 3,656 to 3,199 um, and each net has 54 of them
instead of 63, so each strap carries about 1.17 times the current over 0.875
times the length. The drop near the middle of a strap follows the product,
so it stays near the released 0.48% of the supply, within the 3% limit. The
straps cross the singles memory, whose rings join them as the banks' do.

Targets
~~~~~~~

=========================================  ==========================================
Item                                       Target of ``cma_compact``
=========================================  ==========================================
sign-off                                   pass in both modes at every corner under
                                           the updated kit, against the locked limits
                                           of the compact outline
outline                                    within 3,200 x 1,600 um at 2:1, die area
                                           at most 5.12 mm\ :sup:`2`
utilization at the floorplan               at most 65%
pin order                                  that of ``cma_spare`` along each edge
insertion delay, port skew                 3.5 ns at every corner, 0.5 ns
scan, outputs after reset                  every chain shifts, no unknown control
                                           output
spare inventory                            as the table in section Spare cells
kit                                        no banned cell of the update
throughput                                 at least 4 updates per cycle
=========================================  ==========================================

Rules settled in the design review
----------------------------------

A second review of the design found five cases that needed a rule (S1 to S5 in
the design review). The rules are part of this specification.

1. Memory clearing. The macros are cleared after every release of rst_n,
   before tag_ready rises or a readout starts, as described in the section on
   zeroing after reset.

2. reg_rst_n on the clk side. reg_rst_n reaches the clk side of the handshake
   only through its 2-flop synchronizer, as a synchronous clear. The clear waits
   until a request that the clk side has already seen has been carried out, and
   then clears without an acknowledge. If the core is also in reset, the clear
   does not wait and the seen request is dropped. On the reg_clk side, reg_ack
   falls at once, while ``request_level`` is cleared only at a reg_clk edge and
   the held address, data and write enable keep their values. The clk side
   therefore never sees a runt request or a changing address, and no
   clk-domain register is written by a strobe that ends inside its setup
   window.

3. Master during reg_rst_n. The master must drive reg_req low while reg_rst_n
   is low, and may raise it from the first reg_clk cycle after release. A
   request held through reg_rst_n is then never carried out twice, and the
   master never waits for an acknowledge that the reset cancelled.

4. Grid feed. The block grid is fed at the west and east ends of the met5
   straps, where the straps end.

5. Consistent readout. CTRL.HOLD, STATUS.HELD and STATUS.IDLE let you take a
   readout in which the matrix and the singles describe the same frames. The
   sequence is given in the interface document.

Model checking
--------------

The ordering rules of the slices and of the register handshake are checked
with two small Murphi models before their RTL is written. You run both with
``make model``. In the handshake model, a message that a state does not
expect is an error.

==========  ===============================================  ============================================  ======================
Model       Scope                                            Checks                                        Result
==========  ===============================================  ============================================  ======================
slice       one slice cycle by cycle over two words: queue   every update lands in exactly one readout,    no error, 146,419
            of two, transport, read, read-data register,     data, order, no deadlock                      states, 10 s
            the two forward registers, read-clear insertion
handshake   the handshake messages across clk and reg_clk,   each request carried out at most once and     no error, 985,008
            with either reset asserted at any step           never while the core is in reset,             states, 3 s
                                                             acknowledged exactly once unless reg_rst_n
                                                             ends it, no deadlock
==========  ===============================================  ============================================  ======================

Each model has variants, run by ``make model-variants``, that must fail. They
show why the design is built as it is.

* With one forward register instead of two, read-clears to words 0, 1 and 0 in
  three consecutive cycles return an update twice, because the third reads
  word 0 in the cycle in which the first one's zero is written. The same
  pattern with updates loses one. The testbench's bank_queues run
  gives updates to words w, w + 8 and w of one bank in consecutive cycles in
  every bank, and the macro model returns a corrupted word for a read that
  meets a write. With the older forward select tied off, every run fails.
* With the clk side of the handshake reset by rst_n (review finding R3), a
  request that was carried out is carried out again after rst_n. The
  core_reset run asserts rst_n at every step of an access.
* With held registers that reload during reg_rst_n (finding R4), the clk side
  carries out a request with another request's address. The register_reset
  run asserts reg_rst_n at every step of an access.
* A clk-side clear taken straight from the reg_rst_n pin, or a clear that
  leaves the request synchronizer running while it clears ``done``, carries a
  request out twice after a short reg_rst_n pulse.

Writing the models settled these rules, which the RTL follows:

1. The held address, data and write enable load only when the request level
   and the synchronized acknowledge are low and the reg_clk reset
   synchronizer is released.
2. The clk-side clear comes from the reg_clk reset synchronizer's output,
   passed through a 2-flop synchronizer on clk, never from the pin.
3. A request already seen by the clk side is carried out once without
   acknowledge if the core is out of reset, and dropped if rst_n is low too.
4. The handshake needs at least two clk edges in a reg_clk period. At 80 and
   25 MHz there are three. In shift mode both clocks run at 25 MHz, so no
   register access can be made there.
5. In a slice the forwarding match computed in t+2 compares the operation with
   the one in the write stage and with the newer forward register, since
   comparing with both forward registers as they stand in t+2 loses an update.

The models leave out the count arithmetic (weights, halves and saturation),
the zeroing sweep, test_mode, power-up values of registers without a reset,
and request numbers beyond four, after which a request held back through four
others would be taken for a newer one. The testbench covers the arithmetic and
the sweep.

RTL freeze
----------

The RTL is frozen at commit 86c9993, the last commit that changes rtl/. The
first whole sign-off of the routed layout (run r05) called for no further RTL
change: its failures were a register-map waiver and layout repairs. After
freeze an RTL change needs a reason from a report, a review or a failing test,
and continuous integration also holds the coverage bar.

The frozen design uses this outline:

================  ==============================================
Quantity          Value
================  ==============================================
die               3655.68 x 1827.84 um (2:1, long edge south)
core              3531.88 x 1713.60 um, at (62.10, 68.00) um
utilization       45.0% at the floorplan, 46.7% in the final layout
HITS_PER_FRAME    24
================  ==============================================

The limits of the specification are locked and copied unchanged, so the
outline is stated here until the limits carry it.
