name,figure,value
acl_top,bench_lookups_per_us,961.5
acl_top,bench_workload_end_ns,81159
acl_top,bench_workload_start_ns,51137
acl_top,cell_area_um2,3851.67
acl_top,core_area_um2,147555
acl_top,die_area_um2,147555
acl_top,excepted_endpoints,32
acl_top,exceptions,5
acl_top,hold_slack_ns,0.004676
acl_top,period_ns,1
acl_top,power_mw,317.523
acl_top,setup_slack_ns,-0.018533
acl_top,synth_cells,14155
acl_top,timed_endpoints,20390
acl_top,wire_length_um,955419
acl_top_eco,bench_lookups_per_us,961.5
acl_top_eco,bench_workload_end_ns,81159
acl_top_eco,bench_workload_start_ns,51137
acl_top_eco,cell_area_um2,4006.51
acl_top_eco,core_area_um2,147555
acl_top_eco,die_area_um2,147555
acl_top_eco,excepted_endpoints,32
acl_top_eco,exceptions,5
acl_top_eco,hold_slack_ns,0.000434
acl_top_eco,kit_added_removed_pct,2.74006
acl_top_eco,period_ns,1
acl_top_eco,power_mw,319.427
acl_top_eco,setup_slack_ns,-0.002068
acl_top_eco,synth_cells,14155
acl_top_eco,timed_endpoints,20390
acl_top_eco,wire_length_um,953231
field_engine,bench_lookups_per_us,961.5
field_engine,bench_workload_end_ns,81159
field_engine,bench_workload_start_ns,51137
field_engine,cell_area_um2,3187.6
field_engine,core_area_um2,28481.9
field_engine,die_area_um2,29244.1
field_engine,excepted_endpoints,0
field_engine,exceptions,2
field_engine,hold_slack_ns,0.004601
field_engine,period_ns,1
field_engine,power_mw,67.3413
field_engine,setup_slack_ns,0.007998
field_engine,synth_cells,13014
field_engine,timed_endpoints,17737
field_engine,wire_length_um,364140
field_engine_eco,bench_lookups_per_us,961.5
field_engine_eco,bench_workload_end_ns,81159
field_engine_eco,bench_workload_start_ns,51137
field_engine_eco,cell_area_um2,3291.65
field_engine_eco,core_area_um2,28481.9
field_engine_eco,die_area_um2,29244.1
field_engine_eco,excepted_endpoints,0
field_engine_eco,exceptions,2
field_engine_eco,hold_slack_ns,0.004781
field_engine_eco,kit_added_removed_pct,3.8483
field_engine_eco,period_ns,1
field_engine_eco,power_mw,67.5308
field_engine_eco,setup_slack_ns,0.002419
field_engine_eco,synth_cells,13014
field_engine_eco,timed_endpoints,17737
field_engine_eco,wire_length_um,363996
