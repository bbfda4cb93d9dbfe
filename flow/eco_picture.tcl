source flow/common.tcl
source eco/settings.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# boxes of the added cells, as the final stage lists them
set boxes {}
set area {}
set listing [split [read_file $report_dir/eco_instances.txt] \n]
set start [expr {[lsearch -exact $listing "added:"] + 1}]
foreach line [lrange $listing $start end] {
  if {$line eq ""} {
    break
  }
  set box [[$block findInst [lindex $line 0]] getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend boxes "[lindex $line 0] $corners"
  if {$area eq {}} {
    set area $corners
  } else {
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
      [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}
if {$area eq {}} {
  puts "no added cell in $report_dir/eco_instances.txt"
  exit 1
}
write_file $report_dir/eco_added_boxes.txt "[join $boxes \n]\n"

# the picture shows the chirp region and the added cells with 5 um around them
source flow/chirp_region.tcl
set region [chirp_region $base_dir/3_floorplan.odb]
puts "[llength $boxes] added cells span [format {%.2f %.2f %.2f %.2f} {*}[lmap value $area {expr {double($value) / $units}}]] um,\
  chirp region [format {%.2f %.2f %.2f %.2f} {*}[lmap value $region {expr {double($value) / $units}}]] um"
set margin [expr {5 * $units}]
set area_um [lmap value [list [expr {min([lindex $area 0], [lindex $region 0]) - $margin}] \
  [expr {min([lindex $area 1], [lindex $region 1]) - $margin}] [expr {max([lindex $area 2], [lindex $region 2]) + $margin}] \
  [expr {max([lindex $area 3], [lindex $region 3]) + $margin}]] {expr {double($value) / $units}}]
exec klayout -zz -rd base=$build_dir/base_dump.txt -rd added=$report_dir/eco_added_boxes.txt -rd area=$area_um \
  -rd region=$region -rd units=$units -rd target=$report_dir/eco_added_cells.png -r flow/eco_picture.py 2>@1
