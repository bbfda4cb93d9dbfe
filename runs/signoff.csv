name,figure,value
dcr,bench_cycles_per_output,16
dcr,bench_workload_end_ns,10204.4
dcr,bench_workload_start_ns,5894.5
dcr,cell_area_um2,10767.8
dcr,core_area_um2,31041.1
dcr,core_aspect_ratio,1.59922
dcr,die_area_um2,31827.9
dcr,excepted_endpoints,2178
dcr,exceptions,13
dcr,hold_slack_ns,0.010018
dcr,max_delays_ns,10.8889
dcr,period_ns,0.8889
dcr,power_mw,99.8456
dcr,setup_slack_ns,0.010813
dcr,synth_cells,76144
dcr,timed_endpoints,38852
dcr,wire_length_um,460800
dcr_eco,bench_cycles_per_output,16
dcr_eco,bench_workload_end_ns,10204.4
dcr_eco,bench_workload_start_ns,5894.5
dcr_eco,cell_area_um2,10791.9
dcr_eco,core_area_um2,31041.1
dcr_eco,core_aspect_ratio,1.59922
dcr_eco,die_area_um2,31827.9
dcr_eco,eco_instances,211
dcr_eco,excepted_endpoints,2184
dcr_eco,exceptions,13
dcr_eco,hold_slack_ns,0.010016
dcr_eco,max_delays_ns,10.8889
dcr_eco,period_ns,0.8889
dcr_eco,power_mw,99.8542
dcr_eco,setup_slack_ns,0.010865
dcr_eco,synth_cells,76387
dcr_eco,timed_endpoints,38864
dcr_eco,wire_length_um,463012
