name,figure,value
draytonite,bench_word_cycles,12328
draytonite,cell_area_um2,696664
draytonite,core_area_um2,3.11435e+06
draytonite,die_area_um2,3.19293e+06
draytonite,excepted_endpoints,1468
draytonite,exceptions,13
draytonite,hold_slack_ns,0.044982
draytonite,max_delays_ns,48.138
draytonite,period_ns,8.138
draytonite,power_mw,45.559
draytonite,setup_slack_ns,0.908413
draytonite,synth_cells,33787
draytonite,timed_endpoints,25050
draytonite,wire_length_um,2.32083e+06
draytonite8,bench_word_cycles,8230
draytonite8,cell_area_um2,814771
draytonite8,core_area_um2,3.72942e+06
draytonite8,die_area_um2,3.81537e+06
draytonite8,excepted_endpoints,1508
draytonite8,exceptions,13
draytonite8,hold_slack_ns,0.054219
draytonite8,max_delays_ns,48.138
draytonite8,period_ns,8.138
draytonite8,power_mw,65.7801
draytonite8,setup_slack_ns,1.09978
draytonite8,synth_cells,39769
draytonite8,timed_endpoints,28180
draytonite8,wire_length_um,2.6775e+06
draytonite8,word_energy_nj,4405.68
draytonite8_fast,bench_word_cycles,8230
draytonite8_fast,cell_area_um2,821618
draytonite8_fast,core_area_um2,3.72942e+06
draytonite8_fast,die_area_um2,3.81537e+06
draytonite8_fast,excepted_endpoints,1508
draytonite8_fast,exceptions,13
draytonite8_fast,hold_slack_ns,0.062667
draytonite8_fast,max_delays_ns,46.781
draytonite8_fast,period_ns,6.781
draytonite8_fast,power_mw,79.0093
draytonite8_fast,setup_slack_ns,0.27539
draytonite8_fast,synth_cells,39769
draytonite8_fast,timed_endpoints,28180
draytonite8_fast,wire_length_um,2.67523e+06
draytonite8_fast,word_energy_nj,4409.77
draytonite_compact,bench_word_cycles,12328
draytonite_compact,cell_area_um2,708685
draytonite_compact,core_area_um2,2.39382e+06
draytonite_compact,die_area_um2,2.46279e+06
draytonite_compact,excepted_endpoints,1468
draytonite_compact,exceptions,13
draytonite_compact,hold_slack_ns,0.077405
draytonite_compact,max_delays_ns,48.138
draytonite_compact,period_ns,8.138
draytonite_compact,power_mw,46.3047
draytonite_compact,setup_slack_ns,1.18817
draytonite_compact,synth_cells,33787
draytonite_compact,timed_endpoints,25050
draytonite_compact,wire_length_um,2.37109e+06
draytonite_eco,bench_word_cycles,12328
draytonite_eco,cell_area_um2,697016
draytonite_eco,core_area_um2,3.11435e+06
draytonite_eco,die_area_um2,3.19293e+06
draytonite_eco,excepted_endpoints,1468
draytonite_eco,exceptions,13
draytonite_eco,hold_slack_ns,0.039762
draytonite_eco,max_delays_ns,48.138
draytonite_eco,period_ns,8.138
draytonite_eco,power_mw,45.5587
draytonite_eco,setup_slack_ns,0.908413
draytonite_eco,synth_cells,33787
draytonite_eco,timed_endpoints,25050
draytonite_eco,wire_length_um,2.32106e+06
draytonite_metal,bench_word_cycles,12328
draytonite_metal,cell_area_um2,697016
draytonite_metal,core_area_um2,3.11435e+06
draytonite_metal,die_area_um2,3.19293e+06
draytonite_metal,excepted_endpoints,1468
draytonite_metal,exceptions,13
draytonite_metal,hold_slack_ns,0.039892
draytonite_metal,max_delays_ns,48.138
draytonite_metal,period_ns,8.138
draytonite_metal,power_mw,45.5661
draytonite_metal,setup_slack_ns,0.907858
draytonite_metal,synth_cells,33813
draytonite_metal,timed_endpoints,25087
draytonite_metal,wire_length_um,2.32559e+06
