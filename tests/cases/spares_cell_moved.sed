# Move one sparse island's inverter by 4 nm, in a copy of a revision's DEF
s/^\(    - spare_s01_inv_1_1 sky130_fd_sc_hd__inv_1 + PLACED ( \)\([0-9]*\)0 \([0-9]* ) [A-Z]* ;\)$/\1\24 \3/
