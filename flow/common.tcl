source flow/settings.tcl
source flow/liberty.tcl
source flow/clock_slew.tcl
file mkdir $report_dir
set_thread_count $threads

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_corner vt_flavors platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [liberty_files $slow_corner $vt_flavors] {
    read_liberty $lib
  }
}

proc open_stage {odb} {
  read_libraries
  read_db $odb
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc report_to {name script} {
  global report_dir
  set file $report_dir/$name
  uplevel 1 [list sta::redirect_file_begin $file]
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    error $message
  }
  puts [string trimright [read_file $file]]
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
  global sdc_file platform_dir clock_wire_layer upper_layer_resistance
  if {![file exists $sdc_file]} {
    error "constraints $sdc_file not found"
  }
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(not found|matches nothing|no .* match).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints in $sdc_file name objects that do not exist:\n[join $misses \n]"
  }
  source $platform_dir/setRC.tcl
  # the platform leaves M8 and M9 without resistance, which stops any analysis of the supply straps there
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  # the platform's clock wire estimate is a thin-layer average, and clock nets run on M5
  set_wire_rc -clock -layer $clock_wire_layer
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup found problems:\n$messages"
  }
}

proc count_flavors {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    switch -glob $master {
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
      default { dict incr counts other }
    }
  }
  return $counts
}

# a cell's unit is the first level of its hierarchical name; ports and top-level cells belong to the top
proc unit_of {pin_name} {
  set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set slash [string first / $instance]
  if {$slash < 0} {
    return top
  }
  return [string map {\\ {}} [string range $instance 0 [expr {$slash - 1}]]]
}

# worst setup path ending in each unit; search results are copied out before the next search frees them
proc report_units {} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    set unit [unit_of [get_full_name $pin]]
    if {![dict exists $worst $unit]} {
      dict set worst $unit [list [sta::time_sta_ui [$path_end slack]] $pin]
    }
  }
  puts [format "%-24s %10s  %s" unit "slack (ps)" "worst endpoint"]
  dict for {unit entry} $worst {
    lassign $entry slack pin
    puts [format "%-24s %10.1f  %s" $unit $slack [get_full_name $pin]]
  }
  puts ""
  dict for {unit entry} $worst {
    puts "unit $unit"
    report_checks -path_delay max -to [lindex $entry 1] -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}

proc report_timing_summary {stage} {
  puts "$stage"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_design_area
  set flavors [count_flavors]
  set cells [expr {[dict get $flavors LVT] + [dict get $flavors RVT] + [dict get $flavors SLVT] + [dict get $flavors other]}]
  puts "cells by threshold voltage: $flavors"
  if {$cells > 0} {
    puts [format "slvt fraction %.3f" [expr {double([dict get $flavors SLVT]) / $cells}]]
  }
}

# orientation, status, grid, core and overlap of every macro
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend problems "$name is turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  return [join $problems "\n"]
}

# the clock gate that drives a macro's clock pin and nothing else, or ""
proc macro_clock_gate {macro} {
  set net [[$macro findITerm $::macro_clock_pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set gate ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$gate eq "" || $loads != 1 || ![string match $::clock_gate_cells [[$gate getMaster] getName]]} {
    return ""
  }
  return $gate
}

# every macro's clock pin is driven through its own gate, and each gate is fed from the clock tree
proc check_macro_gates {} {
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [macro_clock_gate $inst]
    if {$gate eq ""} {
      lappend problems "[$inst getName]: its clock pin is not driven through a gate of its own"
    } elseif {[[$gate findITerm CLK] getNet] eq "NULL"} {
      lappend problems "[$inst getName]: its gate [$gate getName] has no clock"
    } else {
      # a gate fed from another gate's output, such as the read register's, would open a cycle late
      set net [[$gate findITerm CLK] getNet]
      for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver ne "" && [string match $::clock_gate_cells [[$driver getMaster] getName]]} {
        lappend problems "[$inst getName]: its gate [$gate getName] is fed from the gated clock of [$driver getName]"
      }
    }
  }
  return [join $problems "\n"]
}

# clock arrival by unit, and the skew between units that exchange data: for each pair, the mean offset of the capturing
# unit from the launching one, the launch's latest against the capture's earliest (what setup loses at worst) and the
# capture's latest against the launch's earliest (what hold loses at worst)
proc report_unit_clocks {units pairs} {
  set found [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corner_times} $pins {
      set unit [unit_of [get_full_name $pin]]
      foreach {group pattern} $units {
        if {[string match $pattern $unit]} {
          dict for {corner time} $corner_times {
            dict lappend found [list $corner $group] [sta::time_sta_ui $time]
          }
          break
        }
      }
    }
  }
  set corners [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
  foreach corner $corners {
    puts "corner $corner"
    puts [format "%-12s %7s %9s %9s %9s %9s" unit registers mean earliest latest spread]
    set stats [dict create]
    foreach {group pattern} $units {
      if {![dict exists $found [list $corner $group]]} {
        error "no clocked register in unit $group ($pattern)"
      }
      set times [dict get $found [list $corner $group]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict set stats $group [list $mean $low $high]
      puts [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $times] $mean $low $high [expr {$high - $low}]]
    }
    puts [format "%-26s %11s %12s %12s" "launch -> capture" "mean offset" "setup skew" "hold skew"]
    foreach {from to} $pairs {
      lassign [dict get $stats $from] from_mean from_low from_high
      lassign [dict get $stats $to] to_mean to_low to_high
      puts [format "%-26s %11.1f %12.1f %12.1f" "$from -> $to" [expr {$to_mean - $from_mean}] \
        [expr {$from_high - $to_low}] [expr {$to_high - $from_low}]]
    }
  }
}

proc report_clock_slews {label} {
  lassign [check_clock_slews $label] checked over worst_pin worst_slew
  puts [format "clock-tree slew %s: %d pins checked, %d over the limit, worst %s %.1f ps" $label $checked $over \
    $worst_pin $worst_slew]
}
