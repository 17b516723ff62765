r01: first synthesis and placement
==================================

The first synthesis of the full RTL (commit 7d84219, H = 16, flow of commit
e774d43) gave 17,948 standard cells with all nine macros, against a plan of
about 30,100 before scan and repair and a target near 34,000.

============================  =======  ==========  =========
Unit                          Cells    Registers   Area (um2)
============================  =======  ==========  =========
crossbar                      6,988    768         60,126
pair generator                3,626    463         30,129
ingest                        1,317    688         18,323
readout                       928      384         11,881
bank slices (8)               4,090    1,528       50,434
singles slice                 498      194         6,201
register block                472      220         6,475
top and reset synchronizers   52       4           419
total                         17,948   4,249       183,987
============================  =======  ==========  =========

Trial syntheses at H = 20 and 24 gave 18,577 and 18,877 cells, so no value in
the accepted range reaches the estimate. H was set to 24, the nearest, in
commit 2745057, with no logic added to make up the difference.

Placement of this netlist met the period at once. From the report of mode
func::

    timing: func wns 0.217 ns, tns 0.000 ns, worst hold 0.291 ns (ideal clocks)
    timing: shift wns 0.974 ns, tns 0.000 ns, worst hold -0.317 ns (ideal clocks)

The worst path ran in bank slice 4 from the forward select register through
the half select, a 16-bit adder built as a chain of full adders, the
saturation and the word merge, and then through nine buffers round the macro
to din0. It had 9.2 ns of logic and 2.6 ns of wire. Run r03 shortens it.
