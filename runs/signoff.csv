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
