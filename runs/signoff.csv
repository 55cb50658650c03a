name,figure,value
cfc,bench_cycles_per_record,10.11
cfc,bench_merge_interval_cycles,5
cfc,bench_presorted_cycles_per_record,39.86
cfc,bench_tie_chunk_cycles,1.5
cfc,cell_area_um2,6238.53
cfc,core_area_um2,28175.6
cfc,die_area_um2,29687.2
cfc,excepted_endpoints,524
cfc,exceptions,10
cfc,hold_slack_ns,0.002935
cfc,max_delays_ns,1
cfc,period_ns,1.111
cfc,power_mw,62.6198
cfc,setup_slack_ns,-0.023562
cfc,synth_cells,33121
cfc,timed_endpoints,25506
cfc,wire_length_um,439139
