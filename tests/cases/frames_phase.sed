# Fault for make frames-seeds-fault: the fallback sweep phase half a clk period from the nearest one
s|^    sweep_phase = best_phase;$|    sweep_phase = best_phase + clk_period / 2.0;|
