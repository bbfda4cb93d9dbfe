source flow/common.tcl
source flow/scan_chains.tcl

open_stage $build_dir/4_pdn.odb
read_constraints
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

# chains follow the placement
stitch_scan_chains $scan_chains_per_clock $report_dir/scan_chains.txt
puts [read_file $report_dir/scan_chains.txt]

check_constraints
set problems [check_macros]
if {$problems ne ""} {
  error $problems
}

estimate_parasitics -placement
report_to 5_global_place_timing.txt {
  report_timing_summary "global placement"
}
save_stage 5_global_place
