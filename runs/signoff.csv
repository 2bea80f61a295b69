name,figure,value
draytonite,bench_word_cycles,12328
draytonite,cell_area_um2,695371
draytonite,core_area_um2,3.11435e+06
draytonite,die_area_um2,3.19293e+06
draytonite,excepted_endpoints,1442
draytonite,exceptions,13
draytonite,hold_slack_ns,0.005633
draytonite,max_delays_ns,48.138
draytonite,period_ns,8.138
draytonite,power_mw,45.7217
draytonite,setup_slack_ns,1.1694
draytonite,synth_cells,33705
draytonite,timed_endpoints,24968
draytonite,wire_length_um,2.29753e+06
draytonite8,bench_word_cycles,8230
draytonite8,cell_area_um2,819632
draytonite8,core_area_um2,3.72942e+06
draytonite8,die_area_um2,3.81537e+06
draytonite8,excepted_endpoints,1482
draytonite8,exceptions,13
draytonite8,hold_slack_ns,0.058232
draytonite8,max_delays_ns,48.138
draytonite8,period_ns,8.138
draytonite8,power_mw,65.8268
draytonite8,setup_slack_ns,1.11594
draytonite8,synth_cells,39815
draytonite8,timed_endpoints,28098
draytonite8,wire_length_um,2.5987e+06
draytonite8,word_energy_nj,4408.81
draytonite8_fast,bench_word_cycles,8230
draytonite8_fast,cell_area_um2,820056
draytonite8_fast,core_area_um2,3.72942e+06
draytonite8_fast,die_area_um2,3.81537e+06
draytonite8_fast,excepted_endpoints,1482
draytonite8_fast,exceptions,13
draytonite8_fast,hold_slack_ns,0.056707
draytonite8_fast,max_delays_ns,46.781
draytonite8_fast,period_ns,6.781
draytonite8_fast,power_mw,79.3496
draytonite8_fast,setup_slack_ns,0.093302
draytonite8_fast,synth_cells,39815
draytonite8_fast,timed_endpoints,28098
draytonite8_fast,wire_length_um,2.68306e+06
draytonite8_fast,word_energy_nj,4428.76
draytonite_compact,bench_word_cycles,12328
draytonite_compact,cell_area_um2,711925
draytonite_compact,core_area_um2,2.39382e+06
draytonite_compact,die_area_um2,2.46279e+06
draytonite_compact,excepted_endpoints,1442
draytonite_compact,exceptions,13
draytonite_compact,hold_slack_ns,0.070384
draytonite_compact,max_delays_ns,48.138
draytonite_compact,period_ns,8.138
draytonite_compact,power_mw,46.7729
draytonite_compact,setup_slack_ns,1.07784
draytonite_compact,synth_cells,33705
draytonite_compact,timed_endpoints,24968
draytonite_compact,wire_length_um,2.39087e+06
draytonite_eco,bench_word_cycles,12328
draytonite_eco,cell_area_um2,695596
draytonite_eco,core_area_um2,3.11435e+06
draytonite_eco,die_area_um2,3.19293e+06
draytonite_eco,excepted_endpoints,1442
draytonite_eco,exceptions,13
draytonite_eco,hold_slack_ns,0.034017
draytonite_eco,max_delays_ns,48.138
draytonite_eco,period_ns,8.138
draytonite_eco,power_mw,45.7229
draytonite_eco,setup_slack_ns,1.16994
draytonite_eco,synth_cells,33705
draytonite_eco,timed_endpoints,24968
draytonite_eco,wire_length_um,2.29782e+06
draytonite_metal,bench_word_cycles,12328
draytonite_metal,cell_area_um2,695596
draytonite_metal,core_area_um2,3.11435e+06
draytonite_metal,die_area_um2,3.19293e+06
draytonite_metal,excepted_endpoints,1442
draytonite_metal,exceptions,13
draytonite_metal,hold_slack_ns,0.034617
draytonite_metal,max_delays_ns,48.138
draytonite_metal,period_ns,8.138
draytonite_metal,power_mw,45.7345
draytonite_metal,setup_slack_ns,1.16398
draytonite_metal,synth_cells,33747
draytonite_metal,timed_endpoints,25005
draytonite_metal,wire_length_um,2.30234e+06
