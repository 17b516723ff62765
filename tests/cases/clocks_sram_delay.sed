# Put a delay cell in front of clk0 of bank 0's SRAM
# The counts at the heads of COMPONENTS and NETS stay as they were, which the DEF reader accepts.
/^COMPONENTS [0-9]* ;$/a\    - fault_delay sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 0 0 ) N ;
/^NETS [0-9]* ;$/a\    - fault_clk0 ( fault_delay X ) ( g_slice\\[0\\].u_slice.u_ram.u_sram clk0 ) + USE CLOCK ;
s/( g_slice\\\[0\\\]\.u_slice\.u_ram\.u_sram clk0 )/( fault_delay A )/
