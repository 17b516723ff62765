Coincidence matrix accumulator: design review
=============================================

The specification was reviewed before any design work, from the requirements
and the specification alone. Concrete cases were worked through it, and each
fault was reported with a failing case. Rows R1 to R7 come from the first
review and rows S1 to S5 from a second one. Rows F1 to F5 come from the
review of the frame counter, revision 0x434D4102, against the requirements and
the plan, before design work, and rows M1 and M2 from the review of release
1.2, the spare cells and the metal-only revision 0x434D4103, on the same terms.
Rows G1 to G4 come from the review of release 1.3, the 100 MHz grade
``cma_fast``, against the requirements and the plan, before design work, and
rows C1 to C5 from the review of release 1.4, the compact outline
``cma_compact``, on the same terms.
Each fix is part of the specification, and each
row names the test or run that covers it. Later work that changes the
architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With port 1 of each macro turned towards the die edge and that channel
       kept free of cells, dout1[0] of B0 drove at least 540 um of met3 (about
       46 fF) before any buffer. 20 of the 32 dout1 bits of every bank were over
       the load limit of the macro's Liberty, and 23 after the kit update.
     - high
     - The north row is placed MX and the south row N, so the dout1 edge faces
       the logic band, and the read-data registers sit at the dout1 pins. Port 0
       and addr1[8:2] are driven round the macro on the full-cycle path.
     - Electrical check of the routed layout, with no capacitance violation at
       any dout1 pin. Run r05 passed it at every corner.
   * - R2
     - The beat {hit a, marker} was held back because it carried a marker. After
       the generator had finished the stored hits, the beat was taken and hit a
       was written in the cycle of the swap, so it never became a current hit. A
       16-hit frame lost 31 of its 376 updates, and the accidental estimate of
       the next frame was biased.
     - high
     - tag_ready comes from a register, and accepted beats enter a two-beat skid
       buffer from which the lanes are taken in order. Lanes after a marker wait
       in the buffer until the swap.
     - Testbench runs frame_edges and random, checked against the reference
       model.
   * - R3
     - The clk side carried out a write and raised its acknowledge, and rst_n
       then cleared the acknowledge while reg_req was still high. After release
       the clk side carried the request out again and acknowledged it a second
       time, which the master could take for the answer to its next request.
     - medium
     - The clk side of the handshake is reset by reg_rst_n synchronized into
       clk, not by rst_n. A request is carried out only while the core is out of
       reset, and only once.
     - Murphi model of the handshake, and testbench run core_reset, which
       asserts rst_n at each step of a register access.
   * - R4
     - reg_rst_n cleared the request level 3 ns after it rose. The clk
       synchronizer could catch the pulse and then sample an address and data
       that the reset had just changed, and write a register that the master
       never addressed.
     - medium
     - The request level is cleared only at a reg_clk edge, and the address,
       data and write enable are held in registers that load only while the
       handshake is idle. A request that the clk side has seen is carried out
       once and not acknowledged.
     - Murphi model of the handshake, and testbench run register_reset, which
       asserts reg_rst_n at each step of a register access and then checks
       every register.
   * - R5
     - Frame N stored pixel (2,3) as index (2,3) with COL0 = 0. After COL0 = 8
       was written, pixel (2,12) of frame N+1 became index (2,4), and its -1
       pair landed on pixels (2,11) and (2,12), which never fired. A write in
       mid-frame also split one frame between two regions or two windows.
     - medium
     - REGION and WINDOW take effect at a frame marker through staged
       registers, and a frame that starts with a new region has an empty
       previous table.
     - Testbench run region_window, which writes both registers during traffic
       and compares with the reference model.
   * - R6
     - reg_addr and reg_wdata arrived 18 ns after the reg_clk edge and were
       sampled by clk logic under a set_max_delay of one clk period, with a
       slack below -5.5 ns. reg_rdata, driven from a clk register into its
       output delay, had a required time of -5.5 ns.
     - medium
     - Every register port pin is registered on reg_clk at the west edge. Each
       port path then runs from reg_clk to reg_clk with 21 ns available, and
       each crossing runs from flop to flop.
     - Setup check of the early sign-off run on the first placement and of the
       full run, and the crossings check. Run r05 passed slack in both modes at
       every corner and all eight crossings.
   * - R7
     - Met4 is the vertical layer and carries the supply straps from north to
       south, so a clock trunk running east on met4 would cross about 46
       straps. The router would move it to met3, which the kit update slows.
     - low
     - The trunk runs on met3 with double width and double spacing, and met4
       carries the branches. The update's added capacitance is carried in the
       insertion budget, about 3.2 ns against the 3.5 ns cap.
     - Insertion-delay script on the first routed layout and on the ECO, SRAM
       clock pins included. Run r05 measured 3.199 ns at the slow corner, and
       the ECO under the update 3.367 ns (run r08): the update added 0.17 ns,
       more than planned, since the branches run on met1 to met3 too.
   * - S1
     - rst_n emptied the tables, queues and pipelines but left the macros as
       they were. After rst_n in mid-traffic, or at power-up with random
       contents, the first readout returned the old words mixed with new counts.
     - high
     - After every release of rst_n, each slice writes zero to every word of its
       macro before tag_ready rises or a readout starts. STATUS.CLEARING is high
       meanwhile.
     - Testbench run core_reset, which starts from random memory contents and
       reads zeros after rst_n.
   * - S2
     - reg_rst_n cleared the clk side of the handshake asynchronously. Asserted
       near a clk edge, it could end a write strobe inside the setup window of a
       clk-domain register and corrupt it, or drop a request that the clk side
       had seen but not yet carried out.
     - medium
     - reg_rst_n reaches the clk side through a 2-flop synchronizer as a
       synchronous clear. The clear waits until a seen request has been carried
       out, unless the core is also in reset.
     - Testbench run register_reset and the Murphi model of the handshake.
   * - S3
     - The master held reg_req high through reg_rst_n. If the block took the
       high level as a new request after release, an access carried out before
       the reset was carried out twice. If it waited for reg_req to fall first,
       the master waited for an acknowledge that never came.
     - medium
     - The master must drive reg_req low while reg_rst_n is low, and may raise
       it from the first reg_clk cycle after release. The interface document
       states the rule.
     - Testbench run register_reset, whose master keeps to the rule.
   * - S4
     - The floorplan fed the block grid at met5 strap ends on the north and
       south edges. Met5 runs horizontally in sky130, so no met5 strap ends
       there and the chip grid had nothing to join.
     - medium
     - The grid is fed at the west and east ends of the met5 straps.
     - IR-drop analysis of the routed layout with its sources at the west and
       east strap ends. Run r05 gave 0.48% on VDD and 0.46% on VSS, against
       3%.
   * - S5
     - A readout started during traffic read the matrix words first and the
       singles last. Frames that arrived meanwhile put their singles into this
       readout but some of their pairs into words that had already been read,
       so the matrix and the singles described different frames.
     - medium
     - CTRL.HOLD stops the tag link at the next marker. When STATUS.HELD and
       STATUS.IDLE are both 1, every update of the held frames is in the
       memories, and a readout then gives a matrix and singles of the same
       frames. HOLD is cleared after the readout has ended.
     - HOLD sequence of testbench run readout_traffic.
   * - F1
     - Rebuilding the clk side of the register file, about 366 cells, counted
       each of its cells twice, once removed and once added. The ECO then
       changed 882 to 1,032 cells, 2.9 to 3.4% of the 29,918 cells of the ECO
       layout, over the 2% budget.
     - high
     - The ECO is incremental. Every existing cell stays, and only the cells
       that a comparison of the two syntheses shows as new or changed are
       added or edited, about 1% of the layout.
     - Goal changed_cells_pct of the sign-off configuration cma_frames, under
       2%, and ``make eco-frames``.
   * - F2
     - An existing leaf of the clock tree arrives at about 3.28 ns at the slow
       corner under the kit update. A clock gate hung on it, an sdlclkp_4
       driving 32 flops, added at least 0.58 ns, for about 3.9 ns against the
       3.5 ns cap. The same scheme for read_data put the earliest port register
       0.6 ns after the mean, beyond the 0.5 ns skew bound.
     - high
     - The new gate hangs on a trunk tap, as the tree builder hung the existing
       gates, with two clock buffers below it. Insertion delay and port skew are
       checked after the new cells are placed, before routing.
     - Insertion-delay check (``make own-checks-frames``) and the clocks check
       of sign-off on cma_frames.
   * - F3
     - Equivalence with cma_eco could not hold in shift mode, since the chains
       that gain flops shift other bits out. Nor could it hold on a read of
       0x00, which returns the new ID, or of 0x18, which returns FRAMES.
     - medium
     - The comparison is made in func mode (scan_en = 0, test_mode = 0), with
       scan_out left out and the reads of 0x00 and 0x18 masked. An equivalence
       from reset gave no answer, so it is a simulation of both netlists on the
       same stimulus, and the layout is proved equal to the patched RTL by
       sign-off.
     - Masked comparison ``make check-frames-compare``, sign-off's equivalence
       and RTL checks on cma_frames, and scan shift for the chains.
   * - F4
     - A FRAMES that was never cleared gave a running total. After 1,000 frames
       and then 500 more, two held readouts read 1,000 and 1,500, and the rates
       from the second readout came out three times too low.
     - medium
     - The host sequence in the interface document reads FRAMES and then
       clears it, both while the link is held.
     - Testbench run frames, which takes two held readouts and reads and
       clears FRAMES between them.
   * - F5
     - The 34 new flops, put on the tail of one chain, made it 691 flops long
       against 657 or 658 for the others, and shift took 5% longer.
     - low
     - The new flops are spread over the tails of the seven clk chains, about
       five on each.
     - Scan shift check on the ECO layout (``make own-checks-frames``).
   * - M1
     - PENDING as a 22-bit compare of the staged and active region and window
       needs 22 XOR-type gates. With one xnor2 in each spare island they spread
       up to 0.8 mm from the register block. At ss under the update an
       xnor2_1 drives about 12 fF and a sdfrtp_1 Q about 37 fF within the
       0.5 ns transition, so a 600 um net (about 120 fF) fails, and the
       metal-only rule leaves no buffer or resize to repair it.
     - high
     - PENDING is ``region_change | (staged_window != active_window)``, since
       ``region_change`` already equals the region compare in every cycle,
       which leaves a 10-bit compare. The spares have a dense west group along
       the register file's row, an XOR may also be built from a mux2 and an
       inverter, a nor2 and an a21oi, or a nand2 and an o21ai, and the group was
       sized by a trial mapping with a slew and load estimate.
     - The trial and final estimates in runs r13 and r14, and the electrical
       and slack checks of ``signoff run`` on ``cma_metal``.
   * - M2
     - The first spare inventory contradicted itself: an island of 17 cells
       was called about twelve, and a 200 um grid over the band gave about
       1,330 cells (4.4%) against 450 (1.5%).
     - medium
     - One inventory, derived from the trial mapping, given once as a table in
       the specification (section Spare cells) with the islands' kinds,
       places and counts.
     - ``make check-spares`` on ``cma_spare``, which compares the layout with
       that table and prints each island's distance from the register file and
       the readout.
   * - G1
     - An extra slice stage leaves the same-word add loop at one cycle: two
       updates of one word selected at t and t+1 make the path from the result
       register through the forward multiplexer and the +2/-1 step back to it
       one cycle long with any number of stages. At 80 MHz it is the worst core
       path (+0.765 ns), 7.56 ns of it in eight fa_2 carries, so at 10 ns it is
       about -1.74 ns.
     - high
     - The step is a parallel-prefix increment by 2 and decrement by 1 (bit i
       of +2 flips when bits i-1 to 1 are all one, bit i of -1 when bits i-1 to
       0 are all zero), with saturation from the same terms; the slice pipeline
       stays as released.
     - The trial at 10 ns (run r16) and the placed classes after the change
       (run r17); sign-off's slack on ``cma_fast``; the step's unit bench
       (``make check-fast-step``) and the locked testbench's back-to-back and
       saturation runs on the grade's RTL.
   * - G2
     - A fifth slice stage broke the requirement of at most 4 cycles from the
       queue head to the write, with the forward, saturating add and write in
       one cycle.
     - high
     - The released 4-cycle slice is kept; with the prefix step the
       select-to-din0 path estimates at about +3.4 ns at 10 ns.
     - The specification's slice table for the grade (unchanged), the locked
       testbench, and the SRAM write-input class on ``cma_fast``.
   * - G3
     - In mode func every chain ends on a gate with scan_en, so scan_out is
       constant and the scan-port class is set by the chain heads:
       scan_in[4] to ``u_reset_core.stage2``/SCD goes to about -0.26 ns at
       10 ns (an early clock, 2.72 ns against a mean of 3.44 ns, and 0.80 ns of
       SCD setup), and the heads on read_data[18] and read_word[0] to about
       -0.20 and -0.19 ns.
     - medium
     - Each clk chain starts with a flop without asynchronous reset, clocked
       near the mean arrival, and the reset synchronizers stay off the chain
       heads.
     - The scan-port class at placement and on ``cma_fast``, and the scan shift
       check on the grade's layout.
   * - G4
     - A registered rdo_ready breaks the transfer rule: the word is taken twice
       or lost when ready toggles, which the readout_traffic run would show.
     - medium
     - rdo_ready drives only the output register's load; a two-word prefetch
       beside the east pins only if the trial shows the path short.
     - The readout-input class in the trial and on ``cma_fast``, and the
       locked testbench's readout_traffic run on the grade.
   * - C1
     - The clock trunk runs into the singles macro. In a 631 um band the macro
       covers the middle height at the east end, the released east taps (x
       near 2,754 and 2,946 um) fall inside it, and its LEF blocks met3 and
       met4.
     - high
     - The trunk ends west of the singles macro, the tap columns spread over
       the band west of it, and the east column is fed through the strips
       above and below the macro. One singles clock pin is on each of its top
       and bottom edges.
     - The clock-tree stage's trunk span (run r20), which stops if the trunk's
       height misses the macro, the insertion delay at every corner
       (``make check-clocks`` on the level) and sign-off's clocks and routing
       checks (run r21).
   * - C2
     - The released scripts treat the singles macro as part of the north row:
       the macro script (channels of -34 um), the floorplan (least core width
       3,452 um), the pins (band top taken from the singles macro, a 77 um west
       pin region against 141 um needed) and the clock tree (trunk height from
       the clk pin).
     - high
     - The rows and the band macro are named in the level's settings, with a
       die-size setting. The band, the pin regions, the clk pin and the trunk
       height follow from the rows, guarded so that the released DEFs rebuild
       byte for byte.
     - ``make check-compact-floorplan`` (rows, orientation, read sides, pin
       order) and the checksums of the six released DEFs after the change
       (run r21).
   * - C3
     - The released spare island centres fall outside the die (s04 and s13 at
       x 3,400 um) or inside macros (s20, s16), and the east group is covered
       by the singles macro or too far from the readout.
     - high
     - The level has its own island centres, taken from the band, the
       channels, the register file and the readout at placement.
     - ``make check-compact-spares`` and the island report of the spare stage
       (run r21).
   * - C4
     - The specification's 45% starting utilization can't hold, because the
       macros alone are 54.8% of the 4.50 mm\ :sup:`2` core.
     - medium
     - The level has its own utilization target, about 63% at the floorplan
       and at most 65%, in the specification and in the floorplan check for
       this level. The released levels keep 45%.
     - Specification, section Compact outline. The floorplan script stops
       above 65%, and ``make check-compact-floorplan`` checks it (60.3% in run
       r20).
   * - C5
     - The plan's IR estimate was wrong, and so was the reason given for the
       released outline. The drop stays near the released 0.48%, since each of
       the 54 straps has 0.875 times the length and 1.17 times the current,
       and the released outline was set by the 45% rule, not by the north
       row.
     - low
     - The statements are corrected.
     - Specification, section Compact outline, and sign-off's IR figure of the
       level (run r21).

The first review also corrected the pin description of the macros: csb1 lies on
the right side and addr1[8:7] on the bottom edge.

A review of the frozen design after its first sign-off found four gaps in what
it recorded, fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - Case
     - Finding
     - Fix
     - Covered by
   * - T1
     - The record of run r05 kept only the verdict lines, so no worst path of
       the signed-off layout could be read from the run records.
     - The records of the frozen and ECO sign-off runs carry the three worst
       setup paths of func at the slow corner and the worst hold path at the
       fast corner as report lines.
     - Runs r06 and r08.
   * - T2
     - The specification did not say whether the 3.5 ns insertion-delay limit
       holds the plain or the derated latency. Under the kit update the two
       differ across the limit (3.367 and 3.536 ns).
     - The limit holds the plain late latency, because the chip's timing
       derates the whole shared clock; the specification gives the reason and
       the README both figures before and after the ECO.
     - Specification, section Clock tree; ``make check-clocks`` prints both.
   * - T3
     - The 252 supply feed points of the sign-off configuration were written
       out by hand, so a change of the grid could leave them stale.
     - A script writes them from the routed layout's supply pins into a file
       of their own, which says so.
     - ``make check-sources`` in ``make signoff``, with a bad-input case.
   * - T4
     - The two SRAM models opened with a paragraph that summarised the model.
     - The models begin with a title, and the testbench notes describe them.
     - Testbench notes.
