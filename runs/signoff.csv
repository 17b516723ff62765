name,figure,value
cma,bench_updates_per_cycle,6.11
cma,cell_area_um2,301932
cma,clock_power_mw,6.67355
cma,combinational_power_mw,12.2255
cma,core_area_um2,6.05223e+06
cma,die_area_um2,6.682e+06
cma,die_aspect_ratio,2
cma,excepted_endpoints,524
cma,exceptions,8
cma,hold_slack_ns,0.095187
cma,internal_power_mw,50.3622
cma,leakage_power_mw,0.151455
cma,macro_power_mw,92.6556
cma,max_delays_ns,12.5
cma,period_ns,12.5
cma,power_mw,118.359
cma,sequential_power_mw,6.80409
cma,setup_slack_ns,0.21738
cma,switching_power_mw,13.8451
cma,synth_cells,19574
cma,timed_endpoints,20284
cma,wire_length_um,1.87245e+06
cma_compact,bench_updates_per_cycle,6.11
cma_compact,cell_area_um2,315707
cma_compact,clock_power_mw,7.24876
cma_compact,combinational_power_mw,13.0664
cma_compact,core_area_um2,4.52372e+06
cma_compact,die_area_um2,5.1159e+06
cma_compact,die_aspect_ratio,2
cma_compact,excepted_endpoints,656
cma_compact,exceptions,8
cma_compact,hold_slack_ns,0.078602
cma_compact,internal_power_mw,50.9583
cma_compact,leakage_power_mw,0.151464
cma_compact,macro_power_mw,92.6548
cma_compact,max_delays_ns,12.5
cma_compact,period_ns,12.5
cma_compact,power_mw,119.786
cma_compact,sequential_power_mw,6.81637
cma_compact,setup_slack_ns,0.218073
cma_compact,switching_power_mw,14.6765
cma_compact,synth_cells,20053
cma_compact,timed_endpoints,20490
cma_compact,wire_length_um,1.76288e+06
cma_eco,bench_updates_per_cycle,6.11
cma_eco,cell_area_um2,301988
cma_eco,changed_cells_pct,0.0601966
cma_eco,clock_power_mw,6.95142
cma_eco,combinational_power_mw,12.9464
cma_eco,core_area_um2,6.05223e+06
cma_eco,die_area_um2,6.682e+06
cma_eco,die_aspect_ratio,2
cma_eco,excepted_endpoints,524
cma_eco,exceptions,8
cma_eco,hold_slack_ns,0.099745
cma_eco,internal_power_mw,50.37
cma_eco,leakage_power_mw,0.151455
cma_eco,macro_power_mw,92.6624
cma_eco,max_delays_ns,12.5
cma_eco,period_ns,12.5
cma_eco,power_mw,119.408
cma_eco,sequential_power_mw,6.84736
cma_eco,setup_slack_ns,0.239226
cma_eco,switching_power_mw,14.8861
cma_eco,synth_cells,19574
cma_eco,timed_endpoints,20284
cma_eco,wire_length_um,1.87251e+06
cma_fast,bench_updates_per_cycle,6.09
cma_fast,cell_area_um2,323743
cma_fast,clock_power_mw,9.99648
cma_fast,combinational_power_mw,16.9546
cma_fast,core_area_um2,6.05223e+06
cma_fast,die_area_um2,6.682e+06
cma_fast,die_aspect_ratio,2
cma_fast,excepted_endpoints,656
cma_fast,exceptions,8
cma_fast,hold_slack_ns,0.084451
cma_fast,internal_power_mw,63.9218
cma_fast,leakage_power_mw,0.151466
cma_fast,macro_power_mw,115.78
cma_fast,max_delays_ns,22.5
cma_fast,period_ns,10
cma_fast,power_mw,151.18
cma_fast,sequential_power_mw,8.44891
cma_fast,setup_slack_ns,0.073476
cma_fast,switching_power_mw,19.6063
cma_fast,synth_cells,21562
cma_fast,timed_endpoints,20490
cma_fast,wire_length_um,1.89154e+06
cma_frames,bench_updates_per_cycle,6.11
cma_frames,cell_area_um2,304715
cma_frames,changed_cells_pct,1.41721
cma_frames,clock_power_mw,6.988
cma_frames,combinational_power_mw,12.9649
cma_frames,core_area_um2,6.05223e+06
cma_frames,die_area_um2,6.682e+06
cma_frames,die_aspect_ratio,2
cma_frames,excepted_endpoints,656
cma_frames,exceptions,8
cma_frames,hold_slack_ns,0.090718
cma_frames,internal_power_mw,50.3757
cma_frames,leakage_power_mw,0.151457
cma_frames,macro_power_mw,92.6619
cma_frames,max_delays_ns,12.5
cma_frames,period_ns,12.5
cma_frames,power_mw,119.465
cma_frames,sequential_power_mw,6.85035
cma_frames,setup_slack_ns,0.234703
cma_frames,switching_power_mw,14.938
cma_frames,synth_cells,19780
cma_frames,timed_endpoints,20490
cma_frames,wire_length_um,1.90624e+06
cma_metal,base_cells_changed,0
cma_metal,bench_updates_per_cycle,6.11
cma_metal,cell_area_um2,308108
cma_metal,clock_power_mw,6.98903
cma_metal,combinational_power_mw,12.9678
cma_metal,core_area_um2,6.05223e+06
cma_metal,die_area_um2,6.682e+06
cma_metal,die_aspect_ratio,2
cma_metal,excepted_endpoints,656
cma_metal,exceptions,8
cma_metal,hold_slack_ns,0.090679
cma_metal,internal_power_mw,50.3757
cma_metal,leakage_power_mw,0.151458
cma_metal,macro_power_mw,92.6619
cma_metal,max_delays_ns,12.5
cma_metal,period_ns,12.5
cma_metal,power_mw,119.469
cma_metal,sequential_power_mw,6.85051
cma_metal,setup_slack_ns,0.233929
cma_metal,switching_power_mw,14.942
cma_metal,synth_cells,19769
cma_metal,timed_endpoints,20490
cma_metal,wire_length_um,1.91068e+06
cma_spare,bench_updates_per_cycle,6.11
cma_spare,cell_area_um2,308108
cma_spare,clock_power_mw,6.98848
cma_spare,combinational_power_mw,12.966
cma_spare,core_area_um2,6.05223e+06
cma_spare,die_area_um2,6.682e+06
cma_spare,die_aspect_ratio,2
cma_spare,excepted_endpoints,656
cma_spare,exceptions,8
cma_spare,hold_slack_ns,0.090763
cma_spare,internal_power_mw,50.3757
cma_spare,leakage_power_mw,0.151458
cma_spare,macro_power_mw,92.6619
cma_spare,max_delays_ns,12.5
cma_spare,period_ns,12.5
cma_spare,power_mw,119.467
cma_spare,sequential_power_mw,6.85036
cma_spare,setup_slack_ns,0.233682
cma_spare,switching_power_mw,14.9395
cma_spare,synth_cells,19780
cma_spare,timed_endpoints,20490
cma_spare,wire_length_um,1.90786e+06
