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
tct_eco,bench_insert_cycles,3
tct_eco,bench_lookup_cycles,3
tct_eco,bench_refused_pct,0.45
tct_eco,cell_area_um2,10225.8
tct_eco,core_area_um2,44899.9
tct_eco,die_area_um2,46765.4
tct_eco,eco_cells,672
tct_eco,excepted_endpoints,4
tct_eco,exceptions,5
tct_eco,hold_slack_ns,2.3e-05
tct_eco,max_delays_ns,0.941
tct_eco,period_ns,0.941
tct_eco,power_mw,119.742
tct_eco,setup_slack_ns,0.012376
tct_eco,synth_cells,60091
tct_eco,timed_endpoints,48244
tct_eco,wire_length_um,726674
