source flow/common.tcl

open_stage $build_dir/5_global_place.odb
read_constraints
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# the legalizer treats a partial blockage as a full one, so the chirp region's blockage is removed once global
# placement has spread the cells
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# electrical repair and sizing
buffer_ports -inputs -outputs
repair_design
if {$repair_timing_at_placement} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/6_detail_place_check.txt
check_constraints
set problems [check_macros]
if {$problems ne ""} {
  error $problems
}

estimate_parasitics -placement
report_to 6_detail_place_timing.txt {
  report_timing_summary "detailed placement"
}
report_to 6_detail_place_paths.txt {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_to 6_detail_place_units.txt {
  report_units
}
report_to 6_detail_place_area.txt {
  report_design_area
  report_cell_usage
}

# layout picture: cells are drawn only in a large image, which is then reduced
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/6_detail_place_full.png
exec klayout -zz -rd source=$report_dir/6_detail_place_full.png -rd target=$report_dir/6_detail_place.png \
  -r flow/shrink_image.py 2>@1
save_stage 6_detail_place
