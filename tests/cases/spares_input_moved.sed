# Move input A of the first west island's first XNOR from its tie net to the second island's, in a copy of the base DEF
s/ ( spare_w01_xnor2_1_1 A )//
s/^    - spare_w02_lo ( spare_w02_tie LO )/& ( spare_w01_xnor2_1_1 A )/
