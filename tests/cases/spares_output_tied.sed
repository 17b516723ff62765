# Put the output of the first west island's first XNOR onto the net rdo_valid, in a copy of the base DEF
s/^\(    - rdo_valid \)(/\1( spare_w01_xnor2_1_1 Y ) (/
