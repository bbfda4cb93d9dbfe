source flow/common.tcl
source flow/corners.tcl

open_corner_stage $build_dir/7_cts.odb $repair_corners
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# capacity held back by layer, from the congestion of the first trial
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/8_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# constraints on the routed estimates, so that the port references are chosen on them
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_to 8_global_route_before_repair.txt {
  report_corner_slack "global route, before repair" $repair_corners
}

# repair with the routed parasitics, then route the nets that moved
hold_clock_tree
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# cells on paths with slack go down in size or up in threshold, keeping 20 ps for what routing costs
if {$recover_power_percent > 0} {
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_global_route_congestion_repair.rpt
check_placement -verbose -report_file_name $report_dir/8_global_route_check.txt

repair_antennas -iterations $antenna_iterations
check_antennas -report_file $report_dir/8_global_route_antennas.txt

estimate_parasitics -global_routing
report_to 8_global_route_timing.txt {
  report_corner_slack "global route, after repair" $repair_corners
  report_timing_summary "global route"
}
report_to 8_global_route_clocks.txt {
  report_clock_trees $repair_corners
  set excess [report_clock_arrival $port_register_ports $port_skew_fraction]
  puts [format "port register excess over the limit %.1f ps" $excess]
  report_unit_clocks $clock_units $clock_unit_pairs
  report_clock_slews "global route"
}
report_to 8_global_route_paths.txt {
  foreach corner [dict keys $repair_corners] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
report_to 8_global_route_units.txt {
  report_units
}
write_db $build_dir/8_global_route.odb
