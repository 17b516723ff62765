# Put two delay cells in series in front of clk0 of bank 0's SRAM
# The counts at the heads of COMPONENTS and NETS stay as they were, which the DEF reader accepts.
/^COMPONENTS [0-9]* ;$/a\    - fault_delay_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 0 0 ) N ;\n    - fault_delay_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 0 0 ) N ;
/^NETS [0-9]* ;$/a\    - fault_clk0_middle ( fault_delay_1 X ) ( fault_delay_2 A ) + USE CLOCK ;\n    - fault_clk0 ( fault_delay_2 X ) ( g_slice\\[0\\].u_slice.u_ram.u_sram clk0 ) + USE CLOCK ;
s/( g_slice\\\[0\\\]\.u_slice\.u_ram\.u_sram clk0 )/( fault_delay_1 A )/
