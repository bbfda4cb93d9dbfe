source flow/common.tcl
set needed $::env(ECO_CELLS)

source flow/chirp_region.tcl
lassign [chirp_region $build_dir/3_floorplan.odb] x0 y0 x1 y1

# cells inside it in the final layout: fill and taps count as free room for new cells
set database [expr {[info exists ::env(REGION_DB)] ? $::env(REGION_DB) : "$build_dir/final.odb"}]
open_stage $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set fill 0.0
set chirp_area 0.0
set chirp_cells 0
set chirp_state 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match $chirp_unit/* $name] && ![$master isFiller]} {
    set chirp_area [expr {$chirp_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr chirp_cells
    if {$width > 0 && $height > 0 && [$master isSequential]} {
      incr chirp_state
    }
  }
  if {$width <= 0 || $height <= 0} {
    continue
  }
  set area [expr {$width * $height / double($dbu * $dbu)}]
  if {[$master isFiller]} {
    set fill [expr {$fill + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set total [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
set mean_cell [expr {$chirp_area / $chirp_cells}]
puts [format "region %.2f %.2f %.2f %.2f um, %.1f um2" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $total]
puts [format "cells %.1f um2 (%.1f%%), fill %.1f um2 (%.1f%%)" $used [expr {100 * $used / $total}] $fill \
  [expr {100 * $fill / $total}]]
puts [format "chirp registers inside the region %d, mean chirp cell %.3f um2" $chirp_state $mean_cell]
puts [format "room for %d new cells of that size at 70%% of the free area, against %d for the ECO" \
  [expr {int(0.7 * $fill / $mean_cell)}] $needed]

# the ECO's added cells, when its instance list is given
set outside {}
if {[info exists ::env(ECO_INSTANCES)] && $::env(ECO_INSTANCES) ne ""} {
  set added {}
  set section ""
  foreach line [split [read_file $::env(ECO_INSTANCES)] \n] {
    if {[regexp {^(\w+):$} $line -> section]} {
      continue
    }
    if {$section eq "added" && [llength $line] == 2} {
      lappend added [lindex $line 0]
    }
  }
  if {[llength $added] == 0} {
    error "no added cell in $::env(ECO_INSTANCES)"
  }
  set outside [outside_region $block $added [list $x0 $y0 $x1 $y1]]
  puts [format "ECO cells outside the region %d of %d %s" [llength $outside] [llength $added] $outside]
}
exit [expr {0.7 * $fill / $mean_cell < $needed || [llength $outside] > 0}]
