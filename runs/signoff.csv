name,figure,value
cfc,bench_cycles_per_record,10.11
cfc,bench_merge_interval_cycles,5
cfc,bench_presorted_cycles_per_record,39.86
cfc,bench_tie_chunk_cycles,1.5
cfc,cell_area_um2,6235.18
cfc,core_area_um2,28175.6
cfc,die_area_um2,29687.2
cfc,excepted_endpoints,528
cfc,exceptions,10
cfc,hold_slack_ns,0.010616
cfc,max_delays_ns,1
cfc,period_ns,1.111
cfc,power_mw,62.4354
cfc,setup_slack_ns,0.007222
cfc,synth_cells,33083
cfc,timed_endpoints,25514
cfc,wire_length_um,404190
cfc_b,bench_cycles_per_record,10.11
cfc_b,bench_merge_interval_cycles,5
cfc_b,bench_presorted_cycles_per_record,39.86
cfc_b,bench_tie_chunk_cycles,1.5
cfc_b,cell_area_um2,6253.76
cfc_b,core_area_um2,28175.6
cfc_b,die_area_um2,29687.2
cfc_b,eco_changed_pct,0.340202
cfc_b,eco_nets_rerouted,419
cfc_b,excepted_endpoints,528
cfc_b,exceptions,10
cfc_b,hold_slack_ns,0.004056
cfc_b,max_delays_ns,1
cfc_b,period_ns,1.111
cfc_b,power_mw,62.4631
cfc_b,setup_slack_ns,0.010176
cfc_b,synth_cells,33083
cfc_b,timed_endpoints,25514
cfc_b,wire_length_um,404254
