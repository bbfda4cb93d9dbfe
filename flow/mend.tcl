source flow/common.tcl
source flow/corners.tcl

# the threshold-voltage recovery of the routed ECO stage judges setup and hold, not transitions: an RVT driver's
# slower edge can take a long net over the slew limit. each driver of a pin over the limit goes one threshold voltage
# down (RVT to LVT, LVT to SLVT), a twin with the same footprint and pins, so the routing stays as it is, until no pin
# is over. the stage stops where a driver has no faster twin, or where the faster drivers leave a margin missed
open_corner_stage $build_dir/9_eco.odb $repair_corners
exec env EXTRACT_DB=$build_dir/9_eco.odb EXTRACT_SPEF=$build_dir/9_mend.spef \
  openroad -no_init -no_splash -exit flow/extract.tcl >@stdout 2>@1
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/9_mend.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $build_dir/9_mend.spef
}
report_to 9_mend_before.txt {
  report_corner_slack "after the routed ECO stage" $repair_corners
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
set setup_before [sta::worst_slack -max]
set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]

set db [ord::get_db]
set changes {}
for {set pass 1} {$pass <= 10 && [sta::max_slew_violation_count] > 0} {incr pass} {
  report_to 9_mend_slew_$pass.txt {
    report_check_types -max_slew -violators
  }
  set drivers [dict create]
  set parsed 0
  foreach line [split [read_file $report_dir/9_mend_slew_$pass.txt] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    incr parsed
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver [$pin instance]
    } else {
      set driver [[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] instance]
    }
    dict set drivers [get_full_name $driver] $driver
  }
  if {$parsed != [sta::max_slew_violation_count]} {
    error "mend: $parsed pins read from the slew report, [sta::max_slew_violation_count] over the limit"
  }
  dict for {name driver} $drivers {
    set master [get_property $driver ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
      error "mend: $name ($master) drives a pin over the slew limit and has no faster twin"
    }
    set twin $stem[dict get {R L L SL} $flavor]
    [sta::sta_to_db_inst $driver] swapMaster [$db findMaster $twin]
    lappend changes "pass $pass: $name $master -> $twin"
  }
}
sta::find_timing -full_update
report_to 9_mend_after.txt {
  report_corner_slack "after the slew mend" $repair_corners
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  puts [join $changes \n]
}
if {[sta::max_slew_violation_count] > 0} {
  error "mend: [sta::max_slew_violation_count] pins still over the slew limit"
}
# a faster driver shortens its paths: hold stays at its floor, and setup no worse than before
if {[sta::worst_slack -min] < $hold_floor - 1.0 || [sta::worst_slack -max] < min($setup_before, $setup_margin) - 1.0} {
  error "mend: the faster drivers leave setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"
}
write_file $report_dir/9_mend_changes.txt "[join $changes \n]\n"
write_db $build_dir/9_mend.odb
