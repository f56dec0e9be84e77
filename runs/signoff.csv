name,figure,value
tct,bench_insert_cycles,3
tct,bench_lookup_cycles,3
tct,bench_refused_pct,0.45
tct,cell_area_um2,10456.2
tct,core_area_um2,44899.9
tct,die_area_um2,46765.4
tct,excepted_endpoints,4
tct,exceptions,4
tct,hold_slack_ns,0.000632
tct,max_delays_ns,0.941
tct,period_ns,0.941
tct,power_mw,120.885
tct,setup_slack_ns,0.004574
tct,synth_cells,57136
tct,timed_endpoints,61610
tct,wire_length_um,727637
tct_eco,bench_insert_cycles,3
tct_eco,bench_lookup_cycles,3
tct_eco,bench_refused_pct,0.45
tct_eco,cell_area_um2,10561.2
tct_eco,core_area_um2,44899.9
tct_eco,die_area_um2,46765.4
tct_eco,eco_cells,635
tct_eco,excepted_endpoints,4
tct_eco,exceptions,4
tct_eco,hold_slack_ns,0.002228
tct_eco,max_delays_ns,0.941
tct_eco,period_ns,0.941
tct_eco,power_mw,120.961
tct_eco,setup_slack_ns,0.011118
tct_eco,synth_cells,60355
tct_eco,timed_endpoints,62070
tct_eco,wire_length_um,745302
