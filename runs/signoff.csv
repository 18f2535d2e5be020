name,figure,value
abf,bench_block_cycles,9258
abf,bench_internal_units,1
abf,bench_update_cycles,36
abf,block_overhead_cycles,42
abf,cell_area_um2,1.72149e+06
abf,core_area_um2,5.49415e+06
abf,die_area_um2,5.56582e+06
abf,excepted_endpoints,3818
abf,exceptions,16
abf,hold_slack_ns,0.034636
abf,max_delays_ns,47.272
abf,period_ns,7.272
abf,power_mw,114.636
abf,setup_slack_ns,0.067869
abf,synth_cells,68113
abf,timed_endpoints,52744
abf,update_cycles_times_units,36
abf,wire_length_um,5.70318e+06
abf_eco,bench_block_cycles,9258
abf_eco,bench_internal_units,1
abf_eco,bench_update_cycles,36
abf_eco,block_overhead_cycles,42
abf_eco,cell_area_um2,1.72807e+06
abf_eco,cells_changed,566
abf_eco,core_area_um2,5.49415e+06
abf_eco,die_area_um2,5.56582e+06
abf_eco,excepted_endpoints,3820
abf_eco,exceptions,16
abf_eco,hold_slack_ns,0.034647
abf_eco,max_delays_ns,47.272
abf_eco,period_ns,7.272
abf_eco,power_mw,114.914
abf_eco,setup_slack_ns,0.100782
abf_eco,synth_cells,67920
abf_eco,timed_endpoints,52750
abf_eco,update_cycles_times_units,36
abf_eco,wire_length_um,5.73552e+06
