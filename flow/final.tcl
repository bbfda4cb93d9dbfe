source flow/common.tcl
source flow/corners.tcl

open_corner_stage $build_dir/9_mend.odb $report_corners

# database and def first: extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# stream from the def, with the kit's cells and layer map; the srams have no layout in the kit
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd def_path=$build_dir/final.def -rd top=$design -rd platform_lyt=$stream_technology \
  -rd lefs=$lefs -rd gds=$cell_streams -rd allow_empty=$stream_black_boxes -rd lyt=$build_dir/final.lyt \
  -rd out=$build_dir/final.gds -r flow/stream.py >@stdout 2>@1

# one extraction serves every corner, since the kit has one set of rules
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner [dict keys $report_corners] {
  read_spef -corner $corner $build_dir/final.spef
}

# constraints after the parasitics and the parasitics again, as sign-off reads them
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $report_corners] {
  read_spef -corner $corner $build_dir/final.spef
}

report_to final_timing.txt {
  report_corner_slack "final, extracted" $report_corners
  report_timing_summary "final"
}
report_to final_units.txt {
  report_units
}
report_to final_clocks.txt {
  report_clock_trees $report_corners
  set excess [report_clock_arrival $port_register_ports $port_skew_fraction]
  puts [format "port register excess over the limit %.1f ps" $excess]
  report_unit_clocks $clock_units $clock_unit_pairs
  report_clock_slews "final"
}
report_to final_paths.txt {
  foreach corner [dict keys $report_corners] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
report_to final_electrical.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to final_area.txt {
  report_design_area
  report_cell_usage
}

# layout picture: cells by unit, supply straps and fill left out
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option [list "Misc/Module view" true] \
  -display_option [list "Instances/Physical/Fill cell" false] $report_dir/final_full.png
exec klayout -zz -rd source=$report_dir/final_full.png -rd target=$report_dir/final.png \
  -r flow/shrink_image.py 2>@1
