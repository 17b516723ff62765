# Drive one top-level prefix wire of bank slice 0's low step from a new net, as a chain built past
# the tree would leave it
s/\.X(\\g_slice\[0\]\.u_slice\.u_low_step\.ones\[4\]\[13\] )/.X(\\g_slice[0].u_slice.fault_chain )/
