source flow/common.tcl
source flow/corners.tcl

open_corner_stage $build_dir/8_global_route.odb $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $report_dir/9_detail_route_drc.rpt \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1

write_db $build_dir/9_detail_route.odb

# fill after routing, so that the router sees open rows; taps stay where they are, and each threshold voltage's
# rows take its own fillers
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/9_detail_route_check.txt
global_connect

check_antennas -report_file $report_dir/9_detail_route_antennas.txt
set markers [regexp -all {violation type} [read_file $report_dir/9_detail_route_drc.rpt]]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
write_file $report_dir/9_detail_route_summary.txt "drc markers $markers\nunrouted nets $unrouted\n"
puts [read_file $report_dir/9_detail_route_summary.txt]
write_db $build_dir/9_detail_route.odb
