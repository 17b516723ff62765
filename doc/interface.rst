Coincidence matrix accumulator: interface
==========================================

The block ``cma`` takes time-tagged photon hits from the TDC readout datapath of the
64x64 SPAD imager, forms every pair of hits of a frame that falls inside a 16x8
region of interest and an arrival-time window, and adds a signed weight for each
pair into a coincidence matrix of 16-bit counters. You read the matrix and the
per-pixel singles over a stream port and set the block up over a register port.
This document gives everything that is seen at the ports and registers. It
describes revision 0x434D4103 of the block and says where revisions 0x434D4102
and 1.0 differ.

Ports
-----

=============  =====  =====  =======  =================================================
Port           Dir    Width  Clock    Function
=============  =====  =====  =======  =================================================
clk            in     1               core clock, 80 MHz
rst_n          in     1      async    core reset, asserted low
reg_clk        in     1               register clock, 25 MHz, asynchronous to clk
reg_rst_n      in     1      async    register-side reset, asserted low
tag_valid      in     1      clk      a beat of two tag lanes is offered
tag_ready      out    1      clk      the block takes the beat; driven by a register
tag_data       in     48     clk      lane 0 in [23:0], lane 1 in [47:24]
rdo_valid      out    1      clk      a readout word is offered
rdo_ready      in     1      clk      the host takes the word
rdo_data       out    32     clk      readout word
rdo_last       out    1      clk      marks the last word of a readout
reg_req        in     1      reg_clk  request of the four-phase register handshake
reg_we         in     1      reg_clk  1 for a write, 0 for a read
reg_addr       in     16     reg_clk  byte address
reg_wdata      in     32     reg_clk  write data
reg_ack        out    1      reg_clk  acknowledge
reg_rdata      out    32     reg_clk  read data, valid while reg_ack is high
scan_en        in     1               scan shift enable, 0 in functional operation
test_mode      in     1               test mode, 0 in functional operation
scan_in        in     8               scan chain inputs
scan_out       out    8               scan chain outputs
=============  =====  =====  =======  =================================================

A transfer on the tag and readout ports takes place on a rising edge of clk at
which valid and ready are both high. The sender must hold valid and its data
stable until the transfer. In functional operation scan_en and test_mode must be
low. Chains 0 to 6 are clocked by clk and chain 7 by reg_clk.

Tag link
--------

Each beat carries two lanes. Lane 0 is earlier than lane 1. A lane has this format:

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
23       hit        the lane holds a hit
22       frame_end  the lane is a frame marker and holds no hit
21:16    row        pixel row, 0 to 63
15:10    col        pixel column, 0 to 63
9:0      time       arrival time, 62.5 ps LSB
=======  =========  ===========================================================

The position and time follow the imager's TDC format, whose 62.5 ps resolution
is given in "A 100-fps, Time-Correlated Single-Photon-Counting-Based
Fluorescence-Lifetime Imager in 130-nm CMOS", section II.C.
A lane with ``frame_end`` set is a frame marker whatever its ``hit`` bit. A lane with
neither bit set is empty and is ignored. A marker ends the current frame, and
every hit after it, in the same beat or a later one, belongs to the next frame.
A beat can therefore carry a hit of the old frame in lane 0 and a marker in
lane 1, a marker in lane 0 and a hit of the new frame in lane 1, or two markers,
which end the current frame and an empty one.

Region of interest
------------------

A hit is inside the region when ``row - ROW0`` is 0 to 7 and ``col - COL0`` is
0 to 15, computed without wrap-around. Hits outside the region are ignored. A
hit inside the region gets the 7-bit index::

    index = 16 * (row - ROW0) + (col - COL0)

Hits of one frame are stored in arrival order, up to ``HITS_PER_FRAME`` (H) of
them. A hit inside the region that finds H hits already stored in its frame is
dropped and counted in EXCESS. Every stored hit adds one to the singles count of
its index. H is a parameter of the block, set from 12 to 24 after the first synthesis.
The specification gives the value chosen.

Pairs, bins and weights
-----------------------

Each stored hit of the current frame forms a pair with every earlier stored hit
of the same frame (weight +2) and with every stored hit of the previous frame
(weight -1, the estimate of accidental coincidences). A pair counts only if its
two times differ by at most WINDOW (``|t_a - t_b| <= WINDOW``), and a pair whose
two hits have the same index is skipped. For indices ``i < j`` the bin number is::

    k = 127 * i - i * (i - 1) / 2 + (j - i - 1)

which runs from 0 to 8127. Matrix word ``w = k >> 1`` holds bin ``2w`` in bits
[15:0] and bin ``2w + 1`` in bits [31:16], so there are 4064 matrix words.

Each bin is a 16-bit two's-complement counter that saturates at +32767 and
-32768. The order in which the updates of a bin are applied is free, and
saturation makes the result depend on it. If a bin receives P updates of +2 and
N updates of -1 since it was last cleared, the result R always lies within::

    max(min(2P, 32767) - N, -32768)  <=  R  <=  min(max(-N, -32768) + 2P, 32767)

The lower bound is the result of applying all +2 updates first and the upper one
of applying all -1 updates first. When ``2P <= 32767`` and ``N <= 32768`` no
order saturates and R equals ``2P - N`` exactly.

Singles are 32-bit unsigned counts, one per index, that saturate at 0xFFFFFFFF.

Frames and the region and window settings
-----------------------------------------

REGION and WINDOW can be written at any time, but a written value takes effect
only when the block processes the next frame marker. One frame is therefore
never split between two settings. All pairs formed by the hits of a frame, with
the current and with the previous frame, use the WINDOW in effect for that
frame. The first frame after rst_n uses the reset values.

When a marker changes the region (the written REGION differs from the one in
effect), the frame that follows starts with an empty previous frame, because the
stored indices of the old region name other pixels. Rewriting the value in
effect changes nothing.

A frame with no stored hit is valid. It forms no pairs, and the frame after it
has an empty previous frame.

Setting CTRL.HOLD stops the tag link at the next frame marker: the marker is
processed, the frame ends, and no lane after it is taken until HOLD is cleared.
A held marker processed in cycle s makes STATUS.HELD read 1 for reads from
cycle s+2 on, and HELD falls when HOLD is cleared. The link stops only at a
marker, so if your traffic has none, send an empty frame after setting HOLD.
STATUS.IDLE reads 1 when the memories are not being cleared, no stored hit
waits to be paired and no update or singles increment is still on its way to
the memories. Beats that wait in the input buffer behind the held marker do
not count.

To read a matrix, singles and frame count that describe exactly the same
frames, take these steps:

1. Set CTRL.HOLD.
2. Wait until STATUS.HELD and STATUS.IDLE both read 1.
3. Start a readout by writing CTRL with HOLD and START set (0x00000003), and
   take its words until STATUS.BUSY reads 0.
4. Read FRAMES (0x18).
5. Write FRAMES to clear it.
6. Clear CTRL.HOLD.

No marker is processed while HELD is set, so no marker is lost between the read
and the clear of FRAMES, and the next count starts with the first marker after
HOLD is cleared. If you leave out the clear, FRAMES gives a running total. After
1,000 frames and then 500 more, two held readouts would read 1,000 and 1,500,
and the rates from the second readout would come out three times too low.
A block of revision 1.0 reads 0 at FRAMES, and the same steps give its matrix
and singles.

A readout started during traffic contains every update exactly once over
consecutive readouts, but its matrix words and its singles then cover different
frames, because the singles words are read last.

Readout stream
--------------

A readout is started by writing CTRL with START set. The block sends the 4064
matrix words in word order, then the 128 singles words in index order, 4192
words in all, with rdo_last set on the last one. Each word is read and cleared
to zero in one step. An update that reaches a word before the word is read is
in this readout, and one that reaches it after is in the next, so every update
is counted in exactly one readout. rdo_data, rdo_last and rdo_valid come from
registers. rdo_ready can be held low for any time, and the stream then waits.
While rdo_ready is high, the block sends one word in every clk cycle.

A START while a readout is running or waiting is ignored. A START written while
the memories are still being cleared after rst_n starts the readout once the
clearing ends. STATUS.BUSY is high from the START until the last word has been
transferred.

Registers
---------

Registers are 32 bits wide and are selected by ``reg_addr[15:2]``. Bits
``reg_addr[1:0]`` are ignored. An address that is not listed reads 0 and ignores
writes. Bits that are not listed read 0. The table gives revision 0x434D4103.
A block of revision 0x434D4102 or older reads 0 at STATUS bit 4. A block of
revision 1.0 reads 0x434D4101 at ID and has no FRAMES register, so it reads 0
at 0x18 and ignores writes there. Read ID first if your software has to work
with several revisions.

=======  ========  ======  ==============  ====================================================
Address  Name      Access  Reset           Fields
=======  ========  ======  ==============  ====================================================
0x00     ID        R       0x434D4103      block identifier (0x434D4102, 0x434D4101 before)
0x04     CTRL      R/W     0x00000000      [0] HOLD, [1] START (write 1 to start; reads 0)
0x08     STATUS    R       0x00000008      [0] BUSY, [1] HELD, [2] IDLE, [3] CLEARING, [4] PENDING
0x0C     REGION    R/W     0x00000000      [5:0] COL0, [13:8] ROW0
0x10     WINDOW    R/W     0x000003FF      [9:0] WINDOW, in time LSBs
0x14     EXCESS    R/W     0x00000000      dropped hits, saturating at 0xFFFFFFFF; a write clears
0x18     FRAMES    R/W     0x00000000      frame markers, saturating at 0xFFFFFFFF; a write clears
=======  ========  ======  ==============  ====================================================

REGION and WINDOW read back the last value written, which may not be in effect
yet. STATUS.PENDING reads 1 while either differs from the value in effect, and
falls when the marker that takes them into effect is processed. It is taken in
the clk cycle in which the read is carried out: a write carried out in cycle t
is seen by reads from cycle t+1 on, and a marker processed in cycle s puts the
written values into effect for reads from cycle s+1 on. A write carried out in
the cycle in which a marker is processed comes after that marker, which takes
the values written before it into effect, so PENDING then stays 1 if the new
value differs. Writing the value that is already in effect leaves PENDING at
0. No marker is processed while STATUS.HELD is 1, so a value written while the
link is held stays pending until the first marker after HOLD is cleared.
PENDING is 0 after rst_n, and reg_rst_n alone leaves it as it is.
STATUS.CLEARING is high and STATUS.IDLE low while the memories are being
cleared after rst_n, so STATUS reads 0x00000008 until the clearing ends and
0x00000004 when the block is then idle.
A write to EXCESS clears it, and hits dropped in the cycle in which the write
is carried out are counted after the clear, so a drop is never lost.

FRAMES counts the frame markers that the block processes, at most one per clk
cycle, so a beat with two markers adds two. A marker appears in FRAMES three clk
cycles after it is processed, because the count passes through two registers on
its way. A register access takes several cycles of each clock, so once you have
read STATUS.HELD as 1, FRAMES already holds every marker processed before the
link stopped. A write to FRAMES clears it whatever the data, and a marker
processed in the cycle in which the write is carried out is counted after the
clear, so a marker is never lost. So is a marker processed one or two cycles
before the write, which is still on its way to the count.

Register handshake
------------------

The register port uses a four-phase handshake on reg_clk:

1. You drive reg_we, reg_addr and reg_wdata, and raise reg_req.
2. The block carries out the access and raises reg_ack. For a read, reg_rdata is
   valid while reg_ack is high.
3. You drop reg_req, at the earliest in the reg_clk cycle that begins with the
   edge at which reg_ack rises. reg_we, reg_addr and reg_wdata may then change.
4. The block drops reg_ack. You may raise reg_req again from the reg_clk cycle
   that begins with the edge at which reg_ack falls.

Every port pin of the register port is registered on reg_clk, and the access
itself is carried out in the clk domain, so an access takes a few cycles of
each clock. You must drive reg_req low while reg_rst_n is low. You may raise it
in the first reg_clk cycle after reg_rst_n is released. The clk period must be
at most half the reg_clk period. reg_clk may stop between accesses, once reg_ack
has fallen. The core keeps running.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. Each can be asserted alone.

rst_n alone: 
  tag_ready and rdo_valid fall at once. The pair generator, the queues, the
  readout and the hit tables are emptied, and CTRL, REGION, WINDOW, EXCESS and
  FRAMES return to their reset values. After release the block writes zero to
  every matrix and singles word. STATUS.CLEARING is high meanwhile, and tag_ready
  rises and a readout can start only after it. The matrix and the singles
  therefore read as zeros after every rst_n, whatever they held before.
  The block leaves reset at the second rising edge of clk at which rst_n is
  high, and the clearing then takes a fixed number of cycles, so tag_ready
  rises at the edge 515 clk cycles after the first edge at which rst_n is high.
  This holds after an rst_n pulse of any length, including one shorter than a
  clk period. A register access that arrives while rst_n is low waits without
  acknowledge and is carried out once after release. An access that was carried
  out before rst_n was asserted is not carried out again.

reg_rst_n alone: 
  reg_ack falls at once, and no new access starts while reg_rst_n is low. An
  access that the clk domain had already seen is carried out once and is not
  acknowledged. The core keeps accumulating, FRAMES keeps counting markers, and
  the other registers keep their values.
  If rst_n and reg_rst_n are both low, a seen access is dropped.
  The register side leaves reset at the second rising edge of reg_clk at which
  reg_rst_n is high. An access whose reg_req is already high at the first such
  edge is acknowledged 6 to 8 reg_clk cycles after it, with rst_n high and the
  clocks at 80 or 100 MHz and 25 MHz. Simulation gives 6, and each of the two
  synchronizers of the handshake can add one cycle in silicon.

An access that a reset cuts before its acknowledge may or may not have been
carried out. Read the register again to find out. An access carried out in the
clk cycle in which rst_n is asserted acts as if it was carried out just before
the reset.

The first cycle after a reset:
  A beat offered from the first clk cycle after rst_n is released waits until
  tag_ready rises. rdo_ready may be high from the first cycle. A register access
  may start in the first reg_clk cycle after reg_rst_n is released, and one that
  waited through rst_n is carried out in the first clk cycles after release.

Requests that meet
------------------

=========================================  ===========================================================
Case                                       Outcome
=========================================  ===========================================================
two updates to one bin                     both are applied, in a free order
update and read-clear of one word          the update is in exactly one of two consecutive readouts
dropped hit and a write to EXCESS          the drop is counted after the clear
frame marker and a write to FRAMES         the marker is counted after the clear
write to REGION or WINDOW during a frame   takes effect at the next marker
START during a readout                     ignored
START during clearing after rst_n          the readout starts when the clearing ends
HOLD cleared before a marker is reached    no effect on the link
=========================================  ===========================================================
