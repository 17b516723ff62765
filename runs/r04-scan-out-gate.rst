r04: unknown scan outputs after reset
=====================================

The four-state run of the final netlist (``make check-xprop``, on the layout
of commit d27ec4c) failed on scan_out::

    netlist: scan_out bits 0, 4, 5 and 6 are X at release, bits 0 and 6 still X at the end

Chains 0 and 6 ended on read-data registers of banks 0 and 4, which have no
reset and load only on an SRAM read, so in functional mode their scan outputs
showed an unknown value. The RTL ties scan_out low, so only the netlist showed
it.

Fix (commit 676e4bb). The scan stitching ends each chain on an AND gate with
scan_en instead of a buffer. In functional mode scan_out is then low, as in
the RTL, and in shift mode it passes the chain. The floorplan check and the
scan tracer follow the gate (tracer in commit a18f9c9).

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
check-xprop, netlist       1 failed        12 of 12 passed
placed func WNS            -0.039 ns       +0.109 ns
placed func TNS            -0.039 ns       0.000 ns
placed shift WNS           +0.816 ns       +0.800 ns
=========================  ==============  ==============

The layout flow also changed between the two runs (commits 2c667b0 to
d27ec4c brought the clock tree and routing stages and the SRAM LEF copies that
every stage reads), so the change in placed slack is not the gate's alone.
