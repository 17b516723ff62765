# Printed by flow/power_table.py --csv from the reports of run r24
name,figure,value
cma,clock_power_mw,6.67355
cma,sequential_power_mw,6.80409
cma,combinational_power_mw,12.2255
cma,macro_power_mw,92.6556
cma,internal_power_mw,50.3622
cma,switching_power_mw,13.8451
cma,leakage_power_mw,0.151455
cma_eco,clock_power_mw,6.95142
cma_eco,sequential_power_mw,6.84736
cma_eco,combinational_power_mw,12.9464
cma_eco,macro_power_mw,92.6624
cma_eco,internal_power_mw,50.37
cma_eco,switching_power_mw,14.8861
cma_eco,leakage_power_mw,0.151455
cma_frames,clock_power_mw,6.988
cma_frames,sequential_power_mw,6.85035
cma_frames,combinational_power_mw,12.9649
cma_frames,macro_power_mw,92.6619
cma_frames,internal_power_mw,50.3757
cma_frames,switching_power_mw,14.938
cma_frames,leakage_power_mw,0.151457
cma_spare,clock_power_mw,6.98848
cma_spare,sequential_power_mw,6.85036
cma_spare,combinational_power_mw,12.966
cma_spare,macro_power_mw,92.6619
cma_spare,internal_power_mw,50.3757
cma_spare,switching_power_mw,14.9395
cma_spare,leakage_power_mw,0.151458
cma_metal,clock_power_mw,6.98903
cma_metal,sequential_power_mw,6.85051
cma_metal,combinational_power_mw,12.9678
cma_metal,macro_power_mw,92.6619
cma_metal,internal_power_mw,50.3757
cma_metal,switching_power_mw,14.942
cma_metal,leakage_power_mw,0.151458
cma_fast,clock_power_mw,9.99648
cma_fast,sequential_power_mw,8.44891
cma_fast,combinational_power_mw,16.9546
cma_fast,macro_power_mw,115.78
cma_fast,internal_power_mw,63.9218
cma_fast,switching_power_mw,19.6063
cma_fast,leakage_power_mw,0.151466
cma_compact,clock_power_mw,7.24876
cma_compact,sequential_power_mw,6.81637
cma_compact,combinational_power_mw,13.0664
cma_compact,macro_power_mw,92.6548
cma_compact,internal_power_mw,50.9583
cma_compact,switching_power_mw,14.6765
cma_compact,leakage_power_mw,0.151464
