name,figure,value
rfa_slice,bench_cycles,74148
rfa_slice,bench_hit_latency_cycles,13
rfa_slice,bench_hit_rows_per_kcycle,1000
rfa_slice,cell_area_um2,1775.03
rfa_slice,core_area_um2,14553.7
rfa_slice,die_area_um2,14951.4
rfa_slice,excepted_endpoints,0
rfa_slice,exceptions,4
rfa_slice,hold_slack_ns,0.009663
rfa_slice,period_ns,0.943
rfa_slice,power_mw,27.5376
rfa_slice,setup_slack_ns,0.023992
rfa_slice,synth_cells,11367
rfa_slice,timed_endpoints,8960
rfa_slice,wire_length_um,114965
uyuni_rfa,bench_cycles,74148
uyuni_rfa,bench_hit_latency_cycles,13
uyuni_rfa,bench_hit_rows_per_kcycle,1000
uyuni_rfa,cell_area_um2,2858.15
uyuni_rfa,core_area_um2,84189.8
uyuni_rfa,die_area_um2,84256.8
uyuni_rfa,excepted_endpoints,262
uyuni_rfa,exceptions,25
uyuni_rfa,hold_slack_ns,0.009212
uyuni_rfa,max_delays_ns,3.136
uyuni_rfa,period_ns,0.943
uyuni_rfa,power_mw,136.359
uyuni_rfa,setup_slack_ns,0.037202
uyuni_rfa,synth_cells,15941
uyuni_rfa,timed_endpoints,15026
uyuni_rfa,wire_length_um,283874
uyuni_rfa_2_1,bench_cycles,74148
uyuni_rfa_2_1,bench_hit_latency_cycles,13
uyuni_rfa_2_1,bench_hit_rows_per_kcycle,1000
uyuni_rfa_2_1,cell_area_um2,2798.12
uyuni_rfa_2_1,core_area_um2,84189.8
uyuni_rfa_2_1,die_area_um2,84256.8
uyuni_rfa_2_1,eco_cells_added_pct,1.86182
uyuni_rfa_2_1,excepted_endpoints,262
uyuni_rfa_2_1,exceptions,25
uyuni_rfa_2_1,hold_slack_ns,0.001984
uyuni_rfa_2_1,max_delays_ns,3.136
uyuni_rfa_2_1,period_ns,0.943
uyuni_rfa_2_1,power_mw,221.891
uyuni_rfa_2_1,setup_slack_ns,0.020221
uyuni_rfa_2_1,synth_cells,15701
uyuni_rfa_2_1,timed_endpoints,15014
uyuni_rfa_2_1,wire_length_um,286403
uyuni_rfa_2_2,bench_cycles,74148
uyuni_rfa_2_2,bench_hit_latency_cycles,13
uyuni_rfa_2_2,bench_hit_rows_per_kcycle,1000
uyuni_rfa_2_2,cell_area_um2,2798.12
uyuni_rfa_2_2,core_area_um2,84189.8
uyuni_rfa_2_2,die_area_um2,84256.8
uyuni_rfa_2_2,excepted_endpoints,262
uyuni_rfa_2_2,exceptions,25
uyuni_rfa_2_2,hold_slack_ns,0.001984
uyuni_rfa_2_2,max_delays_ns,3.136
uyuni_rfa_2_2,period_ns,0.943
uyuni_rfa_2_2,power_mw,221.897
uyuni_rfa_2_2,setup_slack_ns,0.020229
uyuni_rfa_2_2,synth_cells,15705
uyuni_rfa_2_2,timed_endpoints,15014
uyuni_rfa_2_2,wire_length_um,286737
uyuni_rfa_eco,bench_cycles,74148
uyuni_rfa_eco,bench_hit_latency_cycles,13
uyuni_rfa_eco,bench_hit_rows_per_kcycle,1000
uyuni_rfa_eco,cell_area_um2,2772.14
uyuni_rfa_eco,core_area_um2,84189.8
uyuni_rfa_eco,die_area_um2,84256.8
uyuni_rfa_eco,eco_cells_added_pct,1.81655
uyuni_rfa_eco,excepted_endpoints,262
uyuni_rfa_eco,exceptions,25
uyuni_rfa_eco,hold_slack_ns,0.006317
uyuni_rfa_eco,max_delays_ns,3.136
uyuni_rfa_eco,period_ns,0.943
uyuni_rfa_eco,power_mw,221.885
uyuni_rfa_eco,setup_slack_ns,0.016231
uyuni_rfa_eco,synth_cells,15701
uyuni_rfa_eco,timed_endpoints,14878
uyuni_rfa_eco,wire_length_um,285833
