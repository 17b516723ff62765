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
cma_compact,bench_updates_per_cycle,6.11
cma_compact,cell_area_um2,315707
cma_compact,core_area_um2,4.52372e+06
cma_compact,die_area_um2,5.1159e+06
cma_compact,die_aspect_ratio,2
cma_compact,excepted_endpoints,656
cma_compact,exceptions,8
cma_compact,hold_slack_ns,0.078602
cma_compact,max_delays_ns,12.5
cma_compact,period_ns,12.5
cma_compact,power_mw,119.786
cma_compact,setup_slack_ns,0.218073
cma_compact,synth_cells,20053
cma_compact,timed_endpoints,20490
cma_compact,wire_length_um,1.76288e+06
cma_eco,bench_updates_per_cycle,6.11
cma_eco,cell_area_um2,301988
cma_eco,changed_cells_pct,0.0601966
cma_eco,core_area_um2,6.05223e+06
cma_eco,die_area_um2,6.682e+06
cma_eco,die_aspect_ratio,2
cma_eco,excepted_endpoints,524
cma_eco,exceptions,8
cma_eco,hold_slack_ns,0.099745
cma_eco,max_delays_ns,12.5
cma_eco,period_ns,12.5
cma_eco,power_mw,119.408
cma_eco,setup_slack_ns,0.239226
cma_eco,synth_cells,19574
cma_eco,timed_endpoints,20284
cma_eco,wire_length_um,1.87251e+06
cma_fast,bench_updates_per_cycle,6.09
cma_fast,cell_area_um2,323743
cma_fast,core_area_um2,6.05223e+06
cma_fast,die_area_um2,6.682e+06
cma_fast,die_aspect_ratio,2
cma_fast,excepted_endpoints,656
cma_fast,exceptions,8
cma_fast,hold_slack_ns,0.084451
cma_fast,max_delays_ns,22.5
cma_fast,period_ns,10
cma_fast,power_mw,151.18
cma_fast,setup_slack_ns,0.073476
cma_fast,synth_cells,21562
cma_fast,timed_endpoints,20490
cma_fast,wire_length_um,1.89154e+06
cma_frames,bench_updates_per_cycle,6.11
cma_frames,cell_area_um2,304715
cma_frames,changed_cells_pct,1.41721
cma_frames,core_area_um2,6.05223e+06
cma_frames,die_area_um2,6.682e+06
cma_frames,die_aspect_ratio,2
cma_frames,excepted_endpoints,656
cma_frames,exceptions,8
cma_frames,hold_slack_ns,0.090718
cma_frames,max_delays_ns,12.5
cma_frames,period_ns,12.5
cma_frames,power_mw,119.465
cma_frames,setup_slack_ns,0.234703
cma_frames,synth_cells,19780
cma_frames,timed_endpoints,20490
cma_frames,wire_length_um,1.90624e+06
cma_metal,base_cells_changed,0
cma_metal,bench_updates_per_cycle,6.11
cma_metal,cell_area_um2,308108
cma_metal,core_area_um2,6.05223e+06
cma_metal,die_area_um2,6.682e+06
cma_metal,die_aspect_ratio,2
cma_metal,excepted_endpoints,656
cma_metal,exceptions,8
cma_metal,hold_slack_ns,0.090679
cma_metal,max_delays_ns,12.5
cma_metal,period_ns,12.5
cma_metal,power_mw,119.469
cma_metal,setup_slack_ns,0.233929
cma_metal,synth_cells,19769
cma_metal,timed_endpoints,20490
cma_metal,wire_length_um,1.91068e+06
cma_spare,bench_updates_per_cycle,6.11
cma_spare,cell_area_um2,308108
cma_spare,core_area_um2,6.05223e+06
cma_spare,die_area_um2,6.682e+06
cma_spare,die_aspect_ratio,2
cma_spare,excepted_endpoints,656
cma_spare,exceptions,8
cma_spare,hold_slack_ns,0.090763
cma_spare,max_delays_ns,12.5
cma_spare,period_ns,12.5
cma_spare,power_mw,119.467
cma_spare,setup_slack_ns,0.233682
cma_spare,synth_cells,19780
cma_spare,timed_endpoints,20490
cma_spare,wire_length_um,1.90786e+06
