source flow/common.tcl
source flow/corners.tcl
source eco/settings.tcl

open_corner_stage $build_dir/final.odb $report_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner [dict keys $report_corners] {
  read_spef -corner $corner $build_dir/final.spef
}

report_to final_timing.txt {
  report_corner_slack "eco, final, extracted" $report_corners
  report_timing_summary "eco, final"
}
report_to final_units.txt {
  report_units
}
report_to final_clocks.txt {
  report_clock_trees $report_corners
  set excess [report_clock_arrival $port_register_ports $port_skew_fraction]
  puts [format "port register excess over the limit %.1f ps" $excess]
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

# instances against the base database; fill is left out on both sides
set base [dict create]
set channel [open $build_dir/base_dump.txt r]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "I"} {
    dict set base [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 4] [lindex $fields 5]]
  }
}
close $channel
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $base $name] master x y
  set box [$inst getBBox]
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
  if {$x != [$box xMin] || $y != [$box yMin]} {
    lappend moved "$name $x $y [$box xMin] [$box yMin]"
  }
}
set removed {}
foreach name [dict keys $base] {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
set lines [list [format "instances added %d, removed %d, resized %d, moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]]
foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
  lappend lines "" "$title:" {*}[lsort $items]
}
write_file $report_dir/eco_instances.txt "[join $lines \n]\n"
puts [lindex $lines 0]

# layout pictures: the whole block as the base's, and the region that holds the added cells, cells by unit, supply
# straps and fill left out
set picture_options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option [list "Misc/Module view" true] \
  -display_option [list "Instances/Physical/Fill cell" false]]
save_image -width 2400 {*}$picture_options $report_dir/final_full.png
exec klayout -zz -rd source=$report_dir/final_full.png -rd target=$report_dir/final.png \
  -r flow/shrink_image.py 2>@1
set units [$block getDbUnitsPerMicron]
set area {}
foreach item $added {
  set box [[$block findInst [lindex $item 0]] getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$area eq {}} {
    set area $corners
  } else {
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
      [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}
if {$area ne {}} {
  set margin [expr {5 * $units}]
  set area_um [lmap value [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
    [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]] {expr {double($value) / $units}}]
  puts "added cells lie within [format {%.1f %.1f %.1f %.1f} {*}$area_um] um"
  save_image -width 1200 -area $area_um {*}$picture_options $report_dir/final_added_full.png
  exec klayout -zz -rd source=$report_dir/final_added_full.png -rd target=$report_dir/final_added.png \
    -r flow/shrink_image.py 2>@1
}

# stream from the def, with the kit's cells and layer map; the srams have no layout in the kit
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec klayout -zz -rd def_path=$build_dir/final.def -rd top=$design -rd platform_lyt=$stream_technology \
  -rd lefs=$lefs -rd gds=$cell_streams -rd allow_empty=$stream_black_boxes -rd lyt=$build_dir/final.lyt \
  -rd out=$build_dir/final.gds -r flow/stream.py >@stdout 2>@1
