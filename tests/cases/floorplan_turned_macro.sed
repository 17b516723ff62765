# Turn bank 0 upright, so that its dout1 edge faces the north die edge
/^    - g_slice\\\[0\\\]\.u_slice\.u_ram\.u_sram /s/ FS ;$/ N ;/
