name,figure,value
field_engine,bench_lookups_per_us,961.5
field_engine,bench_workload_end_ns,81159
field_engine,bench_workload_start_ns,51137
field_engine,cell_area_um2,3110.25
field_engine,core_area_um2,28481.9
field_engine,die_area_um2,29244.1
field_engine,excepted_endpoints,0
field_engine,exceptions,2
field_engine,hold_slack_ns,-0.011034
field_engine,period_ns,1
field_engine,power_mw,67.3474
field_engine,setup_slack_ns,-0.381039
field_engine,synth_cells,13014
field_engine,timed_endpoints,17737
field_engine,wire_length_um,369020
