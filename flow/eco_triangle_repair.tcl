source flow/common.tcl
source flow/corners.tcl
source eco/settings.tcl

# one round of repair, from the database and parasitics of the stage before
set from $build_dir/$::env(ECO_FROM)
set to $build_dir/$::env(ECO_TO)
set round $::env(ECO_ROUND)
open_corner_stage $from.odb $repair_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

proc violations {corners} {
  set count 0
  foreach corner [dict keys $corners] {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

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

# Base cells are locked and the patch's are not. Repair may change only the patch's cells and nets, so base cells
# and the nets that they drive are held; a base cell that loads a patch net stays free, since no buffer can be put
# in front of a held pin, and any size that repair gives it is taken back afterwards.
proc hold_base {held} {
  set block [ord::get_db_block]
  set loads_patch [dict create]
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver] || [[$driver getInst] getPlacementStatus] eq "LOCKED"} {
      $net setDoNotTouch $held
    } else {
      foreach iterm [$net getITerms] {
        dict set loads_patch [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $loads_patch [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
}

# The base's threshold-voltage recovery left many base cells slower, with setup slack down to the margin, and the
# patch lengthens some of their paths. A base cell on a path still under the setup margin after repair goes one
# threshold voltage down (RVT to LVT, LVT to SLVT), a twin with the same footprint and pins, so it neither moves nor
# needs new wiring; flops, clock gates and ties stay as they are. Returns each swapped cell's name and its master
# before.
proc vt_give_back {margin given} {
  set db [ord::get_db]
  for {set pass 0} {$pass < 20} {incr pass} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 4 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![catch {sta::sta_to_db_inst [$pin instance]} inst] && $inst ne "NULL"
            && [$inst getPlacementStatus] eq "LOCKED"} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    set swapped 0
    dict for {name inst} $cells {
      set master [[$inst getMaster] getName]
      if {[dict exists $given $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]
          || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TIE)} $master]} {
        continue
      }
      dict set given $name $master
      # repair holds base cells as do-not-touch, which odb also applies to a swap
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $stem[dict get {R L L SL} $flavor]]
      $inst setDoNotTouch $held
      incr swapped
    }
    if {$swapped == 0} {
      break
    }
  }
  return $given
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the parasitics come from an extraction in a session of its own
foreach corner [dict keys $repair_corners] {
  read_spef -corner $corner $from.spef
}
report_to eco_${round}_before.txt {
  report_corner_slack "[file tail $from], routed, extracted" $repair_corners
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

set changes {}
# on the extracted timing, once no pin is over a slew or capacitance limit, the base cells on the paths under the
# setup margin go one threshold voltage down first, since repair can change only the patch's own cells
set given [dict create]
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::worst_slack -max] < $setup_margin} {
  set given [vt_give_back $setup_margin $given]
  sta::find_timing -full_update
  lappend changes "base cells one threshold voltage down on the extracted timing: [dict size $given]"
  report_to eco_${round}_given.txt {
    report_corner_slack "[file tail $from], base cells one threshold voltage down" $repair_corners
  }
}
if {[violations $repair_corners] > 0} {
  remove_fillers
  set before [net_signatures]
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getMaster]
  }

  global_route -start_incremental
  hold_clock_tree
  hold_base 1
  repair_design
  # repair_timing has stopped here with RSZ-0074 on a base net whose global route it could not rebuild; the round
  # goes on without it, says so, and the extracted timing after the round shows what is left
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap} message]} {
    lappend changes "setup repair stopped: $message"
  }
  set given [vt_give_back $setup_margin $given]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
  hold_base 0
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $placed_before $name] ne [$inst getMaster]
        && ![dict exists $given $name]} {
      $inst swapMaster [dict get $placed_before $name]
      incr restored
    }
  }

  # Repair cannot buffer a held base net, so a new cell's input on one (a new scan flop's SI) keeps its hold miss.
  # A buffer of the patch's own goes in front of that pin instead.
  set hold_inserted 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" || [dict exists $placed_before [$inst getName]] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || [string match *dbBTerm $driver] || [[$driver getInst] getPlacementStatus] ne "LOCKED"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      for {set count 0} {$count < $eco_hold_buffers_per_pin} {incr count} {
        set slack [get_property [get_pins $pin_name] slack_min]
        if {$slack eq "" || $slack >= $hold_margin} {
          break
        }
        set location [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
        incr hold_inserted
        insert_buffer -buffer_cell $eco_hold_buffer -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
          -location $location -buffer_name eco_hold_$hold_inserted -net_name eco_hold_net_$hold_inserted
        puts [format "hold buffer %d before %s, slack was %.1f ps" $hold_inserted $pin_name $slack]
      }
    }
  }
  detailed_placement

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
  set added [expr {[llength [$block getInsts]] - [dict size $placed_before]}]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [$inst getMaster]} {
      incr resized
    }
  }
  lappend changes "instances added $added, resized $resized, base cells given back their size $restored, base cells\
    one threshold voltage down [dict size $given], nets rerouted [llength $changed]"
  write_file $report_dir/eco_${round}_nets.txt "[join $changed \n]\n"
  global_route -end_incremental -congestion_report_file $report_dir/eco_${round}_congestion.rpt
  repair_antennas -iterations $antenna_iterations
  detailed_route -output_drc $report_dir/eco_${round}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  filler_placement $fill_cells
  check_placement -verbose -report_file_name $report_dir/eco_${round}_check.txt
  global_connect
  check_antennas -report_file $report_dir/eco_${round}_antennas.txt
}
if {[llength $changes] == 0} {
  lappend changes "no violations after extraction; the patch passes unchanged"
}
write_file $report_dir/eco_${round}_vt.txt [join [lmap {name master} $given {list $name $master}] \n]\n
write_file $report_dir/eco_${round}.txt "[join $changes \n]\n"

# database and def first: extraction drops the router's patches
write_db $to.odb
write_def $to.def
write_verilog $to.v
