name,figure,value
draytonite,bench_word_cycles,12328
draytonite,cell_area_um2,683853
draytonite,core_area_um2,3.11435e+06
draytonite,die_area_um2,3.19293e+06
draytonite,excepted_endpoints,1442
draytonite,exceptions,13
draytonite,hold_slack_ns,0.060879
draytonite,max_delays_ns,48.138
draytonite,period_ns,8.138
draytonite,power_mw,45.493
draytonite,setup_slack_ns,1.02492
draytonite,synth_cells,33744
draytonite,timed_endpoints,24968
draytonite,wire_length_um,2.23907e+06
draytonite_eco,bench_word_cycles,12328
draytonite_eco,cell_area_um2,684257
draytonite_eco,core_area_um2,3.11435e+06
draytonite_eco,die_area_um2,3.19293e+06
draytonite_eco,excepted_endpoints,1442
draytonite_eco,exceptions,13
draytonite_eco,hold_slack_ns,0.040773
draytonite_eco,max_delays_ns,48.138
draytonite_eco,period_ns,8.138
draytonite_eco,power_mw,45.4886
draytonite_eco,setup_slack_ns,1.02492
draytonite_eco,synth_cells,33744
draytonite_eco,timed_endpoints,24968
draytonite_eco,wire_length_um,2.23904e+06
