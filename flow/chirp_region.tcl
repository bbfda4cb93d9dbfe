# the chirp region is the partial blockage that the floorplan sets from its trial placement
proc chirp_region {floorplan_odb} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $floorplan_odb
  set boxes {}
  foreach blockage [[[$database getChip] getBlock] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::dbDatabase_destroy $database
  if {[llength $boxes] != 1} {
    error "[llength $boxes] partial blockages in $floorplan_odb, expected one"
  }
  return [lindex $boxes 0]
}

proc outside_region {block names region} {
  lassign $region x0 y0 x1 y1
  set outside {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      lappend outside $name
    }
  }
  return $outside
}
