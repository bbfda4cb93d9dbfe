source flow/common.tcl
source flow/corners.tcl

# the last timing and electrical violations are mended on the routed database: extract, repair with the extracted
# parasitics at the slow and fast corners, move only new and resized cells, reroute the nets whose pins changed,
# and fill again, for at most eco_rounds rounds. a database without violations passes through unchanged.
open_corner_stage $build_dir/9_detail_route.odb $repair_corners
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

proc extract_and_read {database spef corners} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl >@stdout 2>@1
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
}

proc violations {corners} {
  set count 0
  foreach corner [dict keys $corners] {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# each net's pins and their places, to find the nets that the repair changes
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# the constraints come after the parasitics, as sign-off reads them: the port references are chosen on the extracted
# delays, and a load that the constraints set reaches the reduced nets only once they are read again
extract_and_read $build_dir/9_detail_route.odb $build_dir/9_eco_0.spef $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/9_eco_0.spef
}
report_to 9_eco_before.txt {
  report_corner_slack "routed, extracted, before the ECO" $repair_corners
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

set changes {}
for {set round 1} {$round <= $eco_rounds && [violations $repair_corners] > 0} {incr round} {
  remove_fillers
  set before [net_signatures]
  set placed_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_before [$inst getName] [$inst getMaster]
  }

  global_route -start_incremental
  hold_clock_tree
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

  # only new and resized cells move
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set after [net_signatures]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  set block [ord::get_db_block]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $placed_before]}]
  lappend changes "round $round: instances added $added, held in place $locked, nets rerouted [llength $changed]"
  write_file $report_dir/9_eco_nets_$round.txt "[join $changed \n]\n"
  global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
  repair_antennas -iterations $antenna_iterations
  detailed_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  check_placement -verbose -report_file_name $report_dir/9_eco_check.txt
  global_connect
  check_antennas -report_file $report_dir/9_eco_antennas.txt

  write_db $build_dir/9_eco.odb
  extract_and_read $build_dir/9_eco.odb $build_dir/9_eco_$round.spef $repair_corners
  report_to 9_eco_round_$round.txt {
    report_corner_slack "routed, extracted, after round $round" $repair_corners
    puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    puts [lindex $changes end]
  }
}

if {[llength $changes] == 0} {
  puts "nothing to mend"
  lappend changes "no violations after extraction"
}

# threshold voltage by slack, on the extracted timing
source flow/vt_recover.tcl
lassign [vt_recover $vt_recover_slack $setup_margin $hold_margin $vt_greedy_limit] swapped taken_back tried kept
lappend changes "threshold voltage: $swapped cells one step up, $taken_back of them taken back; one at a time\
  $tried tried, $kept kept"
report_to 9_eco_after.txt {
  report_corner_slack "routed, extracted, after the threshold-voltage recovery" $repair_corners
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
write_db $build_dir/9_eco.odb
write_file $report_dir/9_eco_changes.txt "[join $changes \n]\n"
