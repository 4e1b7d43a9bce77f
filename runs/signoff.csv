name,figure,value
barometer_uge,bench_sweep_cycles,17468
barometer_uge,cell_area_um2,8492.19
barometer_uge,core_area_um2,53934.3
barometer_uge,die_area_um2,56015.2
barometer_uge,excepted_endpoints,2264
barometer_uge,exceptions,5
barometer_uge,hold_slack_ns,0.006065
barometer_uge,max_delays_ns,10.833
barometer_uge,period_ns,0.833
barometer_uge,power_mw,84.2891
barometer_uge,setup_slack_ns,0.007166
barometer_uge,synth_cells,54973
barometer_uge,timed_endpoints,29870
barometer_uge,wire_length_um,496130
barometer_uge_eco,bench_sweep_cycles,17468
barometer_uge_eco,cell_area_um2,8301.17
barometer_uge_eco,core_area_um2,53934.3
barometer_uge_eco,die_area_um2,56015.2
barometer_uge_eco,excepted_endpoints,2264
barometer_uge_eco,exceptions,5
barometer_uge_eco,hold_slack_ns,0.001848
barometer_uge_eco,max_delays_ns,10.833
barometer_uge_eco,period_ns,0.833
barometer_uge_eco,power_mw,83.7209
barometer_uge_eco,setup_slack_ns,0.007394
barometer_uge_eco,synth_cells,54213
barometer_uge_eco,timed_endpoints,29862
barometer_uge_eco,wire_length_um,494103
