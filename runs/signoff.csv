name,figure,value
cma,bench_updates_per_cycle,6.11
cma,cell_area_um2,301932
cma,core_area_um2,6.05223e+06
cma,die_area_um2,6.682e+06
cma,die_aspect_ratio,2
cma,excepted_endpoints,524
cma,exceptions,8
cma,hold_slack_ns,0.095187
cma,max_delays_ns,12.5
cma,period_ns,12.5
cma,power_mw,118.359
cma,setup_slack_ns,0.21738
cma,synth_cells,19574
cma,timed_endpoints,20284
cma,wire_length_um,1.87245e+06
