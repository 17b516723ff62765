# Flip one term of the -1 step's prefix tree: the second-level AND takes the inverted lower term
/assign zeros\[level\]\[k\] = zeros\[level-1\]\[k\] & zeros\[level-1\]\[k-SPAN\];/s/& zeros\[level-1\]\[k-SPAN\]/\& ~zeros[level-1][k-SPAN]/
