source flow/common.tcl
source flow/scan_chains.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_global_place.odb"}]
open_stage $checked_db
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc limit {key} {
  set text [read_file signoff/dcr.limits.toml]
  if {![regexp -line "^$key *= *\"?(\[^\"\]*)\"?\$" $text -> value]} {
    error "no $key in signoff/dcr.limits.toml"
  }
  return $value
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# outline and utilization
set width [microns [$core dx]]
set height [microns [$core dy]]
verdict [expr {abs($width - $core_width) < 0.06 && abs($height - $core_height) < 1.0}] \
  [format "core %.2f x %.2f um against %.1f x %.1f in the settings" $width $height $core_width $core_height]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {($cell_area + $hold_buffer_allowance) / ($width * $height)}]
verdict [expr {abs($utilization - $target_utilization) <= 0.03}] \
  [format "utilization %.1f%% with the hold buffer allowance, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros: legal, upright, flush with the core edge, pins across channels
set problems [check_macros]
verdict [expr {$problems eq ""}] \
  "[llength $macros] macros fixed, on the grid, inside the core and apart[expr {$problems eq {} ? {} : ": $problems"}]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  verdict [expr {$orientation in {R0 R180 MX MY}}] "$name orientation $orientation"
  set edges {}
  if {[$box yMax] == [$core yMax]} { lappend edges north }
  if {[$box yMin] == [$core yMin]} { lappend edges south }
  if {[$box xMin] == [$core xMin]} { lappend edges west }
  if {[$box xMax] == [$core xMax]} { lappend edges east }
  set corner_table [expr {[[$inst getMaster] getName] eq $table_master && $orientation in {MY R180}}]
  verdict [expr {("north" in $edges || "south" in $edges) && (!$corner_table || "west" in $edges)}] \
    "$name flush with the core edge ($edges)"

  # the pins face either another macro's pins across a channel or open core
  set pins_west [expr {$orientation in {R0 MX}}]
  set nearest ""
  set gap 1e12
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set distance [expr {$pins_west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$nearest ne ""} {
    set facing [expr {[$nearest getOrient] in {R0 MX} ? !$pins_west : $pins_west}]
    verdict [expr {[microns $gap] >= 14.0}] [format "%s pins face %s %s across %.2f um" $name \
      [expr {$facing ? "the pins of" : "open core and the back of"}] [$nearest getName] [microns $gap]]
  }

  # keep-out for hold buffers along the pin edge
  set pin_x [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set kept 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] &&
        ($pins_west ? [$area xMax] == $pin_x : [$area xMin] == $pin_x) && [$area getDX] > 0} {
      set kept 1
    }
  }
  verdict $kept "$name keep-out in front of its pins"
}

# rows beside macros are either absent or wide enough for taps
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax] || [$b xMin] < [$a xMax]} {
      continue
    }
    set gap [microns [expr {[$b xMin] - [$a xMax]}]]
    if {$gap > 0 && $gap < 14.0} {
      verdict 0 [format "%.2f um gap between %s and %s" $gap [$first getName] [$second getName]]
    }
  }
}

# taps: every row has one within the kit's distance of each point
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set points [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
  set inside {}
  foreach x $points {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      lappend inside $x
    }
  }
  set inside [lsort -integer $inside]
  if {[llength $inside] == 0} {
    incr far_rows
    continue
  }
  set reach [expr {30.0 * $dbu}]
  set previous [expr {[$box xMin] - $reach}]
  foreach x [concat $inside [expr {[$box xMax] + $reach}]] {
    if {$x - $previous > 2 * $reach} {
      incr far_rows
      break
    }
    set previous $x
  }
}
verdict [expr {$far_rows == 0}] "taps within 30 um along every row ($far_rows rows short of one)"

# chirp generator in a region of lower density than the core's average
proc cell_area_in {x1 y1 x2 y2} {
  global block
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set macros [expr {$macros + double($dx) * $dy}]
      }
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst isPlaced] && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {$cells / (double($x2 - $x1) * ($y2 - $y1) - $macros)}]
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $chirp_unit/* [$inst getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $xs] == 0} {
  verdict 0 "no placed $chirp_unit cell"
} else {
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  set local [cell_area_in [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  set average [cell_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  verdict [expr {$local < $average}] [format "density around %s %.0f%%, core average %.0f%%" $chirp_unit \
    [expr {100 * $local}] [expr {100 * $average}]]
}

# pins on their edges and clear of the macros
set sides {
  west {adc_* clk_sample rst_sample_n}
  east {out_*}
  north {h* clk_fabric rst_fabric_n}
  south {scan_* test_mode}
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set actual [expr {$x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" : $y >= [$die yMax] - 100 ? "north" : "south"}]
  set clear 1
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {$actual in {north south} && $x > [$macro_box xMin] && $x < [$macro_box xMax] &&
        (($actual eq "north" && [$macro_box yMax] == [$core yMax]) || ($actual eq "south" && [$macro_box yMin] == [$core yMin]))} {
      set clear 0
    }
    if {$actual in {west east} && $y > [$macro_box yMin] && $y < [$macro_box yMax] &&
        (($actual eq "west" && [$macro_box xMin] == [$core xMin]) || ($actual eq "east" && [$macro_box xMax] == [$core xMax]))} {
      set clear 0
    }
  }
  if {$side ne $actual || !$clear} {
    verdict 0 "pin $name on the $actual edge, wanted $side[expr {$clear ? {} : {, behind a macro}}]"
  }
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer [limit top_layer]] getRoutingLevel]} {
    verdict 0 "pin $name on [$layer getName], above [limit top_layer]"
  }
}
set clock_pin [[lindex [[$block findBTerm clk_sample] getBPins] 0] getBoxes]
set clock_y [expr {([[lindex $clock_pin 0] yMin] + [[lindex $clock_pin 0] yMax]) / 2}]
verdict [expr {abs($clock_y - ([$core yMin] + [$core yMax]) / 2) <= 2 * $dbu}] \
  [format "clk_sample at %.2f um, west middle %.2f" [microns $clock_y] [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
verdict 1 "pins checked against their edges"

# layers against the limits
verdict [expr {$max_routing_layer eq [limit top_layer]}] "signal routing up to $max_routing_layer, limit [limit top_layer]"
foreach net $supply_nets {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq [list [limit top_supply_layer]]}] "$net pins on {$layers}, limit [limit top_supply_layer]"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [odb::dbWire_getShapes [$net getWire]] {
    if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer [limit top_layer]] getRoutingLevel]} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above [limit top_layer] ($high_wires)"

# threshold voltage mix
set flavors [count_flavors]
set total [expr {[dict get $flavors LVT] + [dict get $flavors RVT] + [dict get $flavors SLVT] + [dict get $flavors other]}]
verdict [expr {[dict get $flavors SLVT] <= $max_slvt_fraction * $total}] \
  [format "slvt %d of %d cells, at most %.0f%%" [dict get $flavors SLVT] $total [expr {100 * $max_slvt_fraction}]]

# scan chains
proc shift_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [concat $found [shift_loads [[output_iterm $inst] getNet]]]
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[output_iterm $inst] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set domains [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domains [$inst getName] [clock_root $inst]
    incr flops
  }
}
set visited [dict create]
set chain 0
set lengths [dict create]
dict for {clock count} $scan_chains_per_clock {
  for {set index 0} {$index < $count} {incr index; incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set problem ""
    while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
      set next [shift_loads $net]
      if {[llength $next] != 1} {
        set problem "[llength $next] shift loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      set last [lindex $next 0]
      if {[dict exists $visited [$last getName]]} {
        set problem "[$last getName] is in two chains"
        break
      }
      dict set visited [$last getName] 1
      if {[dict get $domains [$last getName]] ne $clock} {
        set problem "[$last getName] is clocked by [dict get $domains [$last getName]]"
        break
      }
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {$problem eq "" && $net eq "NULL"} {
      set problem "no path to scan_out\[$chain\]"
    }
    if {$problem eq "" && $length == 0} {
      set problem "empty"
    }
    if {$problem eq "" && ![ends_chain_safely $last $clock $domains]} {
      set problem "ends on [$last getName], which captures another clock or a port"
    }
    verdict [expr {$problem eq ""}] "chain $chain on $clock: $length flops[expr {$problem eq {} ? {} : ", $problem"}]"
    dict lappend lengths $clock $length
  }
}
verdict [expr {[dict size $visited] == $flops}] "every scan flop in a chain ([dict size $visited] of $flops)"
dict for {clock values} $lengths {
  set values [lsort -integer $values]
  verdict [expr {[lindex $values end] - [lindex $values 0] <= 1 + [lindex $values end] / 50}] \
    "chains on $clock balanced, [lindex $values 0] to [lindex $values end] flops"
}

puts "$failures failures in $checked_db"
if {$failures > 0} {
  error "floorplan and scan check failed"
}
