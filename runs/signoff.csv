name,figure,value
dcr,bench_cycles_per_output,16
dcr,bench_workload_end_ns,10204.4
dcr,bench_workload_start_ns,5894.5
dcr,cell_area_um2,10910.9
dcr,core_area_um2,31041.1
dcr,core_aspect_ratio,1.59922
dcr,die_area_um2,31827.9
dcr,excepted_endpoints,2374
dcr,exceptions,12
dcr,hold_slack_ns,0.009958
dcr,max_delays_ns,10.8889
dcr,period_ns,0.8889
dcr,power_mw,89.7576
dcr,setup_slack_ns,0.005002
dcr,synth_cells,77313
dcr,timed_endpoints,45039
dcr,wire_length_um,467066
dcr_eco,bench_cycles_per_output,16
dcr_eco,bench_workload_end_ns,10204.4
dcr_eco,bench_workload_start_ns,5894.5
dcr_eco,cell_area_um2,10935.4
dcr_eco,core_area_um2,31041.1
dcr_eco,core_aspect_ratio,1.59922
dcr_eco,die_area_um2,31827.9
dcr_eco,eco_instances,212
dcr_eco,excepted_endpoints,2380
dcr_eco,exceptions,12
dcr_eco,hold_slack_ns,0.009958
dcr_eco,max_delays_ns,10.8889
dcr_eco,period_ns,0.8889
dcr_eco,power_mw,89.7897
dcr_eco,setup_slack_ns,0.005002
dcr_eco,synth_cells,77556
dcr_eco,timed_endpoints,45053
dcr_eco,wire_length_um,468963
