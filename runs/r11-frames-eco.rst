r11: the frame counter's functional ECO
=======================================

The frame counter (revision 0x434D4102) was built on the ECO's routed
database with ``make eco-frames`` in the working build, under the updated kit,
on 8 threads. Each trial below took one to two minutes to GDS. The patch
itself is the same in every trial after the third: 35 new registers (32
counter flops, the two pulse flops and the clock gate), 32 changed register
inputs (the read-data word), 180 gates realized from the new synthesis and 76
gates of the old read multiplexer removed.

==========  =========================================  =======  ========  ========  =======  ===========  ==========
Trial       Change                                     Added    Removed   Resized   Moved    Setup ss     Outcome
==========  =========================================  =======  ========  ========  =======  ===========  ==========
1           patch at the mean of its pins, repairs on  458      76        4519      1447     -11.8 ns     dropped
            placement estimates                                                              placed
2           new cells spread by the placer with every  306      76        0         4        +0.238 ns    29 slew
            other cell locked, repairs on the patch's                                                     misses
            cells only
3           slew margin 30%                            355      76        0         3        +0.232 ns    sign-off:
                                                                                                          parasitics,
                                                                                                          equiv fail
4           escaped names, nets reused only after an   492      76        0         3        +0.202 ns    1.91%
            exhaustive comparison, repairs again on
            the extracted wires
5           slew margin 10%, load repair on the        348      76        0         4        +0.214 ns    sign-off:
            extracted wires only when needed                                                              clock slew
6           pulse flops hung on a leaf after           345      76        0         3        +0.218 ns    kept
            placement, ingest flop beside its driver,
            counter clock on two buffers
==========  =========================================  =======  ========  ========  =======  ===========  ==========

Setup is the layout tool's own figure on its extraction at the end of each
trial; sign-off's extraction reads about 30 ps better on this layout.

Causes and fixes
----------------

Trial 1 placed each new cell at the mean of the pins it connects to. The
counter's carry chain came out spread over 300 um, its first flop drove
0.2 pF, and the chain took 20 ns at the slow corner. Timing repair on the
placement estimates then resized 4,519 cells of the unchanged design. From
trial 2 on, the placer spreads the new cells for wire length while every
other cell is locked, and the repairs may size and move only the patch's own
cells; the nets of other cells may only gain buffers.

In trial 3 sign-off found 86 nets with partial parasitics: the new
instances' names held plain brackets, while the database keeps the escaped
ones of the synthesized names, so the sign-off reader could not join their
pins. Sign-off's equivalence check also found that read_data[29] differed
from the new synthesis. The patch had reused a net whose value matched on all
4,096 simulated words but which read the EXCESS adder's sum where the new
synthesis read excess[29]. From trial 4 on, a net is reused only when both
cones have the same leaves, 20 at most, and agree on every assignment of them;
sign-off's equivalence then passed.

Trial 4 also showed that the global-route estimates read the counter's
carry path 1.1 ns better than the extraction after detailed routing: they
leave out the wires of the untouched nets, the clock tree's included. The
script now repairs the patch again on the extracted wires, up to four rounds,
until setup has 0.15 ns in hand. With a slew margin of 30% and load repair in
every round, trial 4 added 492 cells, 1.91% with the removed and moved ones,
next to the 2% budget. Trial 5 went back to 10% and repairs load on the
extracted wires only where a limit is missed: 348 cells.

Sign-off of trial 5 passed every check but the clock slew at the typical
corner. The ingest's pulse flop had been hung on the leaf nearest to its
first place, before the placer moved it 0.5 mm, and that leaf's 35 pins saw
237 ps against the limit of 150 ps. Trial 6 hangs the pulse flops once they
are placed, puts the ingest's pulse flop beside the driver of its swap net,
and splits the counter's 32 clock pins over two clkbuf_16, since one buffer
gave them 160 ps.

Other findings
--------------

The masked comparison with the ECO was first tried as an equivalence from
reset, with both netlists inside a wrapper that sends the accesses to ID and
FRAMES to an unmapped address. The equivalence tool gave no answer twice,
after 504 and 548 s of search, since the counter's registers have no partner
and the invariant that keeps the held address off 0x00 and 0x18 spans both
clocks. The comparison is therefore ``make check-frames-compare``, which runs
both netlists side by side on the same random stimulus (seed 1: 16,811
readout words and 1,105 register reads compared, 73 reads masked) and fails on
the swapped NAND of ``tests/cases/eco_swapped_gate.sed``. A pass there is a
simulation over that stimulus, not a proof; the layout is proved equal to the
patched RTL by the sign-off's equivalence and RTL checks.

The kit's Verilog models of the flops and clock gates let a gated register
take the next value at an edge in the simulator that the comparison uses, so
the comparison bench carries its own models of the sequential cells that the
netlists use, and must come first on the command line. The ECO netlist
matched the frozen RTL exactly with them.

The new synthesis renumbers every unit's gates, since synthesis is not
stable across units, so the patch is found by function and not by name. The
counter's incrementer is a ripple chain of about 30 gates in both
syntheses, as the EXCESS counter's is.
