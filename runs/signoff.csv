name,figure,value
cfc,bench_cycles_per_record,10.11
cfc,bench_merge_interval_cycles,5
cfc,bench_presorted_cycles_per_record,39.86
cfc,bench_tie_chunk_cycles,1.5
cfc,cell_area_um2,6229.22
cfc,core_area_um2,28175.6
cfc,die_area_um2,29687.2
cfc,excepted_endpoints,528
cfc,exceptions,10
cfc,hold_slack_ns,0.008708
cfc,max_delays_ns,1
cfc,period_ns,1.111
cfc,power_mw,62.3464
cfc,setup_slack_ns,0.014424
cfc,synth_cells,33144
cfc,timed_endpoints,25506
cfc,wire_length_um,406757
