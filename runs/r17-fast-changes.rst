r17: the grade's changes, from the trial's paths to sign-off
=============================================================

Each change below follows a path or a report of run r16 or of the step before
it, and was judged at placement or on the routed layout before the next. All
ran in the working build on 8 threads; a whole pass from synthesis to GDS takes
about 2.5 minutes, and the sign-off checks of timing, clocks, outline and
routing (``signoff run ... --only``) about 3.

RTL, at placement
-----------------

The RTL change is ``eco/fast/rtl.patch``, applied on top of the frame
counter's and revision 0x434D4103's patches. It rewrites only the counter step
(``cma_counter_step``) as a parallel-prefix increment by 2 and decrement by 1
with saturation from the same terms (row G1, specification section 100 MHz
grade). The scan stitching of the grade starts each clk chain on a flop
without an asynchronous reset (row G3). Placed classes, mode func, setup at ss
(failing endpoints in brackets):

====================  ===============  ==================  ==================
Class                 r16 trial        prefix step         prefix levels kept
====================  ===============  ==================  ==================
core_reg_to_reg       +0.370           +0.684              +0.767
sram_read             +3.038           +3.094              +3.013
sram_write_inputs     -0.432 (3)       -0.482 (3)          -0.132 (1)
tag_inputs            +2.050           +2.267              +1.554
tag_outputs           +3.780           +4.092              +4.020
readout_inputs        +0.873           +1.092              +0.849
readout_outputs       +2.089           +1.852              +2.155
scan_ports            -0.525 (2)       -0.147 (1)          +0.156
all, WNS              -0.525 (5)       -0.482 (4)          -0.132 (1)
standard cells        20,313           20,268              21,562
====================  ===============  ==================  ==================

The prefix step alone did not shorten the din0 path: synthesis, which does not
see the 2 to 3 ns of wire round the macro, folded the Kogge-Stone trees back
into a chain of ten alternating nand2 and nor2 gates (``_0729_`` to ``_0772_``
of slice 5). Keeping the trees' levels as wires forced the four levels of
and2 (3.48 to 4.50 ns on the worst din0 path) and took the placed WNS to
-0.132 ns, within the 5% of the period (-0.5 ns) that the plan asked of placed
timing; the trees cost 1,294 cells. ``make check-fast-prefix`` checks the
structure in the synthesized netlist; after routing, timing repair had remapped
64 of the 1,504 level wires into and3 gates, which keeps the depth. With the
chain heads on flops without reset, the scan-port class met at placement.

Floorplan, clock tree and ports, routed
---------------------------------------

The first routed layout passed sign-off's slack check, but failed three others
(sign-off run on the working build):

- ``frozen``: the outline's core was 3544.76 um wide against 3531.88 um, and
  185 pins had moved, 149 of them in order. The floorplan script sizes the core
  from the netlist's area at 45% utilization, and the grade's netlist is larger;
  the pin placer orders pins by the netlist. The grade now takes the released
  core width (``CORE_WIDTH_UM``) and draws every signal pin again from the
  frozen design's floorplan DEF (``PINS_FROM_DEF``); ``frozen`` then passed.
- ``clocks``: the port-register skew at ss was 0.527 ns (bound 0.5) at the
  chain head ``u_registers.u_file.read_data[21]``, clocked at 2.769 ns against
  a mean of 3.296 ns. The heads by the west pins hang on the trunk's early end.
  The heads are now taken behind clock gates of more than 16 flops, and after
  the tree each head clocked earlier than 0.1 ns past the estimated mean gets
  up to four clkbuf_2 on its clock pin. With a target of 0.2 ns before the
  mean the routed scan-port slack was -0.067 ns (scan_in[4] to read_data[31],
  the routed mean 0.13 ns later than the estimate); with 0.1 ns past it, the
  class met.
- ``electrical``: scan_in[3] met logic without a buffer, because timing repair
  had replaced its port buffer by two inverters. The port buffers are now kept
  from repair (127 cells).

With those fixes the trunk from clk_trunk_feed_1 to the middle left its met3
guides for up to 350 um of met1, and the slew at clk_trunk_west/A and
clk_trunk_east/A rose to 0.54 ns (limit 0.5). Rerouting that net alone in a
scratch session showed the cause: under the kit update's rules, met3 wires of
double width, or at double spacing, find no room between the supply via stacks
along the band; at 1.5 times the width, or at the plain rule, they stay on
met3. The plain rule passed sign-off (run at 05:47, SIGNOFF PASS at 30 checks),
but its resistance put the latest insertion delay at ss to 3.511 ns, over the
3.5 ns cap. At 1.5 times the width the trunk stayed on met3 and the latest sink
was 3.528 ns: ``u_crossbar.g_bank[7].g_entry[6].stored[5]``, below three levels
of clkbuf_16 under the tap clk_trunk_8_3 and its clock gate. A branch slew of
0.3 ns made it worse (3.559 ns); lowest clusters of up to 40 sinks within
150 um gave two levels there and 3.468 ns, with sign-off's timing, clock,
outline, antenna and routing checks passing.

========================================  ===========  ============  ==========
Layout                                    Slack check  Latest clock  Trunk on
                                                       at ss (ns)    met1 (segs)
========================================  ===========  ============  ==========
first routed, core and pins from netlist  pass         3.397         0
released core and pins, heads to -0.2     -0.067 ns    n/a           29
heads to +0.1, port buffers kept          pass         n/a           29
trunk at the plain rule                   pass         3.511         4
trunk at 1.5 times the width              n/a          3.528         3
clusters of 40 within 150 um              pass         3.468         3
========================================  ===========  ============  ==========

The three met1 segments that stay on the trunk are pin access at its
inverters. The remaining margins are read in run r18.
