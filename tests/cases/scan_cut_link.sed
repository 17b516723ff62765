# Tie the scan input of the first scan flop in the netlist low, which cuts its chain there
0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
