r03: the slice add path
=======================

At H = 24 (run r02) the worst placed path was in bank slice 4, from the
forward select to din0 of the macro::

    Startpoint: g_slice[4].u_slice.forward_newer$_DFF_P_
    Endpoint: g_slice[4].u_slice.u_ram.u_sram
                                        -0.099   slack (VIOLATED)

It passed the newest-word select, the half select, a 16-bit adder whose
second operand was itself selected by the weight, the overflow test on the
sum, the word merge, and the buffers that carry din0 round the macro.

Fix (commit 86c9993). A new module steps a counter by the two constant weights
(+2 and -1) in parallel and saturates from the value alone, so the overflow
test no longer waits for the sum. Both halves of the word are stepped, and
the half is chosen afterwards, which takes the half select off the path.

=============  ==========  ==========
Figure         Before      After
=============  ==========  ==========
func WNS       -0.099 ns   -0.039 ns
func TNS       -0.108 ns   -0.039 ns
shift WNS      +0.949 ns   +0.816 ns
cells          18,952      19,574
=============  ==========  ==========

Synthesis still builds the constant adds as chains of full adders, because
its wire estimate does not see the route round the macro. The path remains
the worst one and is the first to watch after the clock tree and routing.
