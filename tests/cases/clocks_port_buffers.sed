# Put a chain of four of the weakest buffers in front of the clock pin of the tag_ready register,
# about 0.65 ns at ss, which moves it off the mean arrival but keeps the compact level's insertion
# delay under its limit
# The counts at the heads of COMPONENTS and NETS stay as they were, which the DEF reader accepts.
/^COMPONENTS [0-9]* ;$/a\    - fault_delay_1 sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;\n    - fault_delay_2 sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;\n    - fault_delay_3 sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;\n    - fault_delay_4 sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;
/^NETS [0-9]* ;$/a\    - fault_tag_ready_1 ( fault_delay_1 X ) ( fault_delay_2 A ) + USE CLOCK ;\n    - fault_tag_ready_2 ( fault_delay_2 X ) ( fault_delay_3 A ) + USE CLOCK ;\n    - fault_tag_ready_3 ( fault_delay_3 X ) ( fault_delay_4 A ) + USE CLOCK ;\n    - fault_tag_ready ( fault_delay_4 X ) ( u_ingest.tag_ready$_DFF_PN0_ CLK ) + USE CLOCK ;
s/( u_ingest\.tag_ready\$_DFF_PN0_ CLK )/( fault_delay_1 A )/
