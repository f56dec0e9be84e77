name,figure,value
tct,bench_insert_cycles,3
tct,bench_lookup_cycles,3
tct,bench_refused_pct,0.45
tct,cell_area_um2,10119.6
tct,core_area_um2,44899.9
tct,die_area_um2,46765.4
tct,excepted_endpoints,4
tct,exceptions,5
tct,hold_slack_ns,0.000109
tct,max_delays_ns,0.941
tct,period_ns,0.941
tct,power_mw,119.681
tct,setup_slack_ns,0.011939
tct,synth_cells,56113
tct,timed_endpoints,47876
tct,wire_length_um,713169
