# Make the first NAND of bank slice 0 a NOR, in a copy of the ECO's netlist
0,/^ sky130_fd_sc_hd__nand2_1 \(\\g_slice\[0\]\.u_slice\._0534_ \)/s// sky130_fd_sc_hd__nor2_1 \1/
