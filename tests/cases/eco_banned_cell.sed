# Give the first clock-tree leaf buffer the banned size-1 cell, in a copy of the ECO's routed DEF
0,/^\(    - clkbuf_leaf_[^ ]* \)sky130_fd_sc_hd__clkbuf_[0-9]* /s//\1sky130_fd_sc_hd__clkbuf_1 /
