name,figure,value
draytonite,bench_word_cycles,12328
draytonite,cell_area_um2,687021
draytonite,core_area_um2,3.11435e+06
draytonite,die_area_um2,3.19293e+06
draytonite,excepted_endpoints,1428
draytonite,exceptions,13
draytonite,hold_slack_ns,0.077041
draytonite,max_delays_ns,48.138
draytonite,period_ns,8.138
draytonite,power_mw,59.2977
draytonite,setup_slack_ns,0.435299
draytonite,synth_cells,33340
draytonite,timed_endpoints,24894
draytonite,wire_length_um,2.11972e+06
draytonite_eco,bench_word_cycles,12328
draytonite_eco,cell_area_um2,687589
draytonite_eco,core_area_um2,3.11435e+06
draytonite_eco,die_area_um2,3.19293e+06
draytonite_eco,excepted_endpoints,1428
draytonite_eco,exceptions,13
draytonite_eco,hold_slack_ns,0.020057
draytonite_eco,max_delays_ns,48.138
draytonite_eco,period_ns,8.138
draytonite_eco,power_mw,59.2967
draytonite_eco,setup_slack_ns,0.435535
draytonite_eco,synth_cells,33340
draytonite_eco,timed_endpoints,24894
draytonite_eco,wire_length_um,2.1208e+06
