source flow/common.tcl
source flow/corners.tcl
source eco/settings.tcl
file mkdir $report_dir

open_corner_stage $base_database $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $base_spef
}
report_to eco_base.txt {
  report_corner_slack "base, extracted" $repair_corners
}

# connectivity and places of the base, for the cone comparison
set channel [open $build_dir/base_dump.txt w]
set core [$block getCoreArea]
puts $channel "D\t[$block getDbUnitsPerMicron]\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  puts $channel "I\t[$inst getName]\t[$master getName]\t[$master getType]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getPlacementStatus]\t[$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      puts $channel "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]\t[$iterm getIoType]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set box [$bterm getBBox]
    puts $channel "T\t[$bterm getName]\t[$net getName]\t[$bterm getIoType]\t[$box xMin]\t[$box yMin]"
  }
}
foreach net [$block getNets] {
  puts $channel "N\t[$net getName]\t[$net getSigType]"
}
close $channel

# cones of the changed registers from the new synthesis, proved against it, placed in the chirp region
source flow/chirp_region.tcl
set region [chirp_region $base_dir/3_floorplan.odb]
set cell_libraries [lrange [liberty_files $slow_corner $vt_flavors] 0 end-[llength $macro_libs]]
set synthesis_libraries [liberty_files $slow_corner $synth_vt]
exec python3 flow/eco_cones.py --base-synthesis $base_synthesis --eco-synthesis $eco_synthesis \
  --database $build_dir/base_dump.txt --liberty {*}$cell_libraries --synthesis-liberty {*}$synthesis_libraries \
  --mapping-liberty {*}[lrange $synthesis_libraries 0 end-[llength $macro_libs]] --dont-use {*}$synth_dont_use \
  --abc-script $::env(FLOW_HOME)/scripts/abc_speed.script --abc-driver $abc_driver --abc-load $abc_load_ff \
  --tie-high {*}$tie_high --tie-low {*}$tie_low --buffer {*}$synth_buffer --resynthesis-ps $eco_resynthesis_ps \
  --scan-flops {*}$scan_flops \
  --inserted-outputs {*}$eco_inserted_outputs --region {*}$region --region-inset {*}$eco_region_inset \
  --inverter {*}$eco_inverter --combiners {*}$eco_combiners --combiner-pins {*}$eco_combiner_pins \
  --work $build_dir/cones --patch $build_dir/eco_patch.tcl --report $report_dir/eco_cones.txt >@stdout 2>@1
source $build_dir/eco_patch.tcl

# each net's pins and their places, to find the nets that the patch changes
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

remove_fillers
set before [net_signatures]
global_route -start_incremental

# base cells stay where they are
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

# the patch
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach {name master x y} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach {name pin net_name} $eco_connect {
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
foreach name $eco_removed_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach name $eco_removed_nets {
  odb::dbNet_destroy [$block findNet $name]
}

# new cells only are legalized, and stay in the chirp region
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_patch_check.txt
set new_cells {}
foreach {name master x y} $eco_cells {
  lappend new_cells $name
}
set outside [outside_region $block $new_cells $region]
if {[llength $outside] > 0} {
  error "[llength $outside] new cells outside the chirp region after legalization: $outside"
}
global_connect

set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_file $report_dir/eco_patch_nets.txt "[join $changed \n]\n"
global_route -end_incremental -congestion_report_file $report_dir/eco_patch_congestion.rpt
repair_antennas -iterations $antenna_iterations
detailed_route -output_drc $report_dir/eco_patch_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/eco_patch_check.txt
global_connect
check_antennas -report_file $report_dir/eco_patch_antennas.txt

set markers [regexp -all {violation type} [read_file $report_dir/eco_patch_drc.rpt]]
write_file $report_dir/eco_patch.txt [format \
  "cells added %d, removed %d\ncells outside the chirp region %d\nnets rerouted %d\ndrc markers %d\n" \
  [expr {[llength $eco_cells] / 4}] [llength $eco_removed_cells] [llength $outside] [llength $changed] $markers]
puts [read_file $report_dir/eco_patch.txt]
write_db $build_dir/2_patch.odb
