source flow/common.tcl

open_stage $build_dir/2_scan.odb
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# the resizer buffers again once cells are placed, so synthesis buffers go
remove_buffers

# outline on the row and site grid
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
    break
  }
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc snap {microns step} {
  global dbu
  return [expr {round(round($microns * $dbu / $step) * $step)}]
}
set width [snap $core_width $site_width]
set margin [snap $core_margin $row_height]
set core_lx $margin
set core_ly $margin

# the north macros' pins meet the M4 tracks only for some row counts, so the height takes the nearest of those
set pin_layer [$tech findLayer [lindex $macro_pin_tracks 0]]
set track_pitch [$pin_layer getPitch]
set track_offset [to_dbu [lindex $macro_pin_tracks 1]]
set first_pin [lindex [[lindex [[[$db findMaster $bank_master] findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$first_pin yMin] + [$first_pin yMax]) / 2}]
set rows [expr {round($core_height * $dbu / $row_height)}]
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
  set top [expr {$core_ly + ($rows + $step) * $row_height}]
  set bank_bottom [expr {$top - [[$db findMaster $bank_master] getHeight]}]
  if {($bank_bottom + $pin_centre - $track_offset) % $track_pitch == 0} {
    set rows [expr {$rows + $step}]
    break
  }
}
set height [expr {$rows * $row_height}]
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {($core_ux + $margin) / double($dbu)}] [expr {($core_uy + $margin) / double($dbu)}]] \
  -core_area [list [expr {$core_lx / double($dbu)}] [expr {$core_ly / double($dbu)}] \
    [expr {$core_ux / double($dbu)}] [expr {$core_uy / double($dbu)}]]
source $platform_dir/openRoad/make_tracks.tcl

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orientation} {
  global dbu
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation
}

# lo tables: a facing pair in each west corner, pins toward the lo arithmetic in the channel
set tables [macros_of $table_master]
set table [$db findMaster $table_master]
set table_width [$table getWidth]
set table_height [$table getHeight]
set channel [snap $macro_channel $site_width]
if {[llength $tables] != 4} {
  error "expected four $table_master macros, found [llength $tables]"
}
set east_table_x [expr {$core_lx + $table_width + $channel}]
place_at [lindex $tables 0] $core_lx [expr {$core_uy - $table_height}] MY
place_at [lindex $tables 1] $east_table_x [expr {$core_uy - $table_height}] R0
place_at [lindex $tables 2] $core_lx $core_ly R180
place_at [lindex $tables 3] $east_table_x $core_ly MX
set tables_east [expr {$east_table_x + $table_width}]

# bank rows on the north and south edges: facing pairs from the east edge, coefficient banks at the centre
set banks [macros_of $bank_master]
set bank [$db findMaster $bank_master]
set bank_width [$bank getWidth]
set bank_height [$bank getHeight]
set coefficient_banks [lsearch -all -inline -glob $banks $coef_bank_pattern]
set delay_banks [lsearch -all -inline -not -glob $banks $coef_bank_pattern]
if {[llength $coefficient_banks] == 0} {
  error "no $bank_master instance matches $coef_bank_pattern"
}
set row_members [dict create north {} south {}]
foreach coefficient_bank $coefficient_banks {
  set row [expr {[llength [dict get $row_members north]] <= [llength [dict get $row_members south]] ? "north" : "south"}]
  dict lappend row_members $row $coefficient_bank
}
set north_count [expr {([llength $banks] + 1) / 2}]
set north_delay [expr {$north_count - [llength [dict get $row_members north]]}]
set row_delay [dict create \
  north [lrange $delay_banks 0 [expr {$north_delay - 1}]] \
  south [lrange $delay_banks $north_delay end]]

set rows_west $core_ux
foreach row {north south} {
  set coefficients [dict get $row_members $row]
  set delays [dict get $row_delay $row]
  set count [expr {[llength $coefficients] + [llength $delays]}]
  set centre [expr {($count - [llength $coefficients]) / 2}]
  set order [concat [lrange $delays 0 [expr {$centre - 1}]] $coefficients [lrange $delays $centre end]]
  set y [expr {$row eq "north" ? $core_uy - $bank_height : $core_ly}]
  set facing_west [expr {$row eq "north" ? "R0" : "MX"}]
  set facing_east [expr {$row eq "north" ? "MY" : "R180"}]
  set x $core_ux
  for {set from_east 0} {$from_east < $count} {incr from_east} {
    set name [lindex $order end-$from_east]
    set x [expr {$x - $bank_width}]
    if {$from_east % 2 == 0} {
      place_at $name $x $y $facing_west
      if {$from_east + 1 < $count} {
        set x [expr {$x - $channel}]
      }
    } else {
      place_at $name $x $y $facing_east
    }
  }
  set rows_west [expr {min($rows_west, $x)}]
}
set frontage [expr {($rows_west - $tables_east) / double($dbu)}]
if {$frontage < $register_port_frontage} {
  error [format "core too narrow: %.2f um between the lo tables and the bank rows, %.2f needed" $frontage $register_port_frontage]
}

# rows and taps; rows stop short of the macros so that their rails end clear of them
set row_halo_x [lindex $macro_row_halo 0]
set row_halo_y [lindex $macro_row_halo 1]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# room for hold buffers in front of every macro's pins
set buffer_area [expr {[[$db findMaster $hold_buffer_cell] getWidth] * [[$db findMaster $hold_buffer_cell] getHeight] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set edge [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set depth [expr {$row_halo_x + $inputs * $hold_buffers_per_pin * $buffer_area / ($edge * $hold_buffer_fill)}]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] / double($dbu) - $depth}]
    set x2 [expr {[$box xMin] / double($dbu)}]
  } else {
    set x1 [expr {[$box xMax] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu) + $depth}]
  }
  set x1 [expr {max($x1, $core_lx / double($dbu))}]
  set x2 [expr {min($x2, $core_ux / double($dbu))}]
  create_blockage -region [list $x1 [expr {[$box yMin] / double($dbu)}] $x2 [expr {[$box yMax] / double($dbu)}]] -soft
}

# pins: adc on the west, output on the east, bus on the north, test on the south
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return [lsort -dictionary $names]
}
proc span {side from to} {
  global dbu
  return [format "%s:%.3f-%.3f" $side [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
}
set gap [to_dbu $port_group_gap]
set west_low [expr {$core_ly + $table_height + $gap}]
set west_high [expr {$core_uy - $table_height - $gap}]
set west_middle [expr {($core_ly + $core_uy) / 2}]
set clock_slot [to_dbu 0.5]
set adc_ports [ports {adc_data[*] adc_trig}]
set_io_pin_constraint -pin_names [ports clk_sample] -region [span left [expr {$west_middle - $clock_slot}] [expr {$west_middle + $clock_slot}]]
set_io_pin_constraint -pin_names [concat [lrange $adc_ports 0 23] [ports rst_sample_n]] -region [span left $west_low [expr {$west_middle - $clock_slot}]]
set_io_pin_constraint -pin_names [lrange $adc_ports 24 end] -region [span left [expr {$west_middle + $clock_slot}] $west_high]
set_io_pin_constraint -pin_names [ports {out_*}] -region [span right [expr {$core_ly + $bank_height + $gap}] [expr {$core_uy - $bank_height - $gap}]]
set_io_pin_constraint -pin_names [ports {h* clk_fabric rst_fabric_n}] -region [span top [expr {$tables_east + $gap}] [expr {$rows_west - $gap}]]
set_io_pin_constraint -pin_names [ports {scan_* test_mode}] -region [span bottom [expr {$tables_east + $gap}] [expr {$rows_west - $gap}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# chirp generator: a trial placement finds where the data flow puts it, and the region around it keeps a lower
# density, which leaves room for the eco
global_placement -density $place_density
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $chirp_unit/* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
if {[llength $xs] == 0} {
  error "no cell of $chirp_unit"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] * 9 / 10}]
set reach [to_dbu $chirp_margin]
create_blockage -max_density [expr {round(100 * $chirp_density_ratio * $place_density)}] -region [list \
  [expr {max([lindex $xs $low] - $reach, $core_lx) / double($dbu)}] \
  [expr {max([lindex $ys $low] - $reach, $core_ly) / double($dbu)}] \
  [expr {min([lindex $xs $high] + $reach, $core_ux) / double($dbu)}] \
  [expr {min([lindex $ys $high] + $reach, $core_uy) / double($dbu)}]]

# legality of macros
set problems [check_macros]
if {$problems ne ""} {
  error $problems
}
save_stage 3_floorplan
