source flow/common.tcl
source flow/corners.tcl

open_corner_stage $build_dir/6_detail_place.odb $repair_corners
read_constraints
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

# the tree builder puts macros on a tree of their own, clocked well apart from the registers around them, so each
# sram's own clock gate leaves its view here, with the macro behind it, and joins the register tree afterwards
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [macro_clock_gate $inst]
    if {$gate eq ""} {
      error "[$inst getName] is not clocked through a gate of its own"
    }
    [$gate findITerm CLK] disconnect
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    dict set macro_gates [$inst getName] $gate
  }
}

# a flop that only opens a clock gate (the idle gates' and read gates' delayed enables) stands alone near its gate,
# far from other free-running registers, and would get a leaf of its own on a long net. it leaves the builder's view
# too, and is clocked beside its gate from the gate's own clock net
set enable_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {gate_name flop_name} $gate_enable_flops {
    set length [string length $gate_name]
    if {[string range $name end-[expr {$length - 1}] end] ne $gate_name} {
      continue
    }
    set flop [$block findInst "[string range $name 0 end-$length]$flop_name"]
    if {$flop eq "NULL"} {
      error "$name has no $flop_name beside it"
    }
    [$flop findITerm CLK] disconnect
    dict set enable_flops [$flop getName] $name
  }
}
puts "[dict size $enable_flops] gate enable flops clocked beside their gates"

# each clock gate stands at the centre of the registers that it clocks, so that its output reaches their tree over a
# short wire, and is sized for its load: the tree's first buffers, or its registers alone where they are few
set gates {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [[$iterm getInst] getBBox]
    }
  }
  set master [lindex $clock_gate_sizes [expr {[llength $sinks] > $clock_cluster_size}]]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set x [expr {round([tcl::mathop::+ {*}[lmap box $sinks {expr {[$box xMin] + [$box xMax]}}]] / (2.0 * [llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap box $sinks {expr {[$box yMin] + [$box yMax]}}]] / (2.0 * [llength $sinks]))}]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $inst setPlacementStatus PLACED
  lappend gates "[$inst getName] $master [llength $sinks]"
}
puts "clock gates placed and sized:\n[join $gates \n]"

# a strong buffer at each clock pin: the port's own driver is weak and the pin lies far from the tree's root
proc add_clock_buffer {name master driver_net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set core [$block getCoreArea]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  add_clock_buffer ${port}_entry $clock_entry_buffer $net [$net getITerms] $x $y
}
detailed_placement

# both trees; the tree builder balances the gated branches against the free ones with delay buffers. it adds no
# dummy loads to even out its leaves: 327 of them drew 0.44 mW on the workload for a few picoseconds of balance
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# repeaters on the long wire from each clock pin's buffer to the tree's root, which is common to every register, so
# that they add insertion delay alike everywhere and no skew
foreach port $clock_ports {
  set entry [$block findInst ${port}_entry]
  set net [[$entry findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set from [$entry getLocation]
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $loads]))}]
  set length [expr {(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / 1000.0}]
  set count [expr {int(ceil($length / $clock_repeater_spacing)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [add_clock_buffer ${port}_repeater_$index $clock_entry_buffer $net $loads \
      [expr {round([lindex $from 0] + $fraction * ($x - [lindex $from 0]))}] \
      [expr {round([lindex $from 1] + $fraction * ($y - [lindex $from 1]))}]]
    set loads [list [$repeater findITerm A]]
  }
  puts [format "%s: %.1f um from its pin buffer to the tree's root, %d repeaters" $port $length $count]
}

# the tree builder evens out gated and free branches only roughly, and its delay chains overshoot. so each chain
# above registers that arrive late loses buffers, and each clock gate whose registers arrive early gets buffers at
# its clock pin, until each group lies within half a buffer's delay of the mean arrival before balancing (slow corner)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sink_groups {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set groups [dict create]
  set all {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    lappend all $time
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        break
      }
      if {[string match delaybuf* [$driver getName]]} {
        dict lappend groups [list chain [$driver getName]] $time
      } elseif {$gate eq "" && [string match $::clock_gate_cells [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        dict lappend groups [list gate $gate] $time
      }
      set input [$driver findITerm [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $groups]
}

proc cell_delay {name input} {
  expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/$input] arrival_max_rise]}
}

set block [ord::get_db_block]
lassign [sink_groups clk_sample] target groups
set removed 0
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
  set chosen {}
  dict for {key times} $groups {
    lassign $key kind name
    if {$kind eq "chain"} {
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      if {$offset > [cell_delay $name A] / 2} {
        lappend chosen [list [llength $times] $name $times]
      }
    }
  }
  # one buffer of each chain a pass, the chain above first where chains nest
  set covered [dict create]
  set cut 0
  foreach entry [lsort -integer -decreasing -index 0 $chosen] {
    lassign $entry count name times
    if {[dict exists $covered [lindex $times 0]]} {
      continue
    }
    foreach time $times {
      dict set covered $time 1
    }
    set buffer [$block findInst $name]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr cut
  }
  incr removed $cut
  estimate_parasitics -placement
  lassign [sink_groups clk_sample] mean groups
  if {$cut == 0} {
    break
  }
}

# early gates, with a second pass for what the buffer's nominal delay missed
set added 0
for {set pass 0} {$pass < 2} {incr pass} {
  set inserted 0
  dict for {key times} $groups {
    lassign $key kind name
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {$kind ne "gate" || $offset > -$clock_balance_step / 2} {
      continue
    }
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set count [expr {max(1, round(-$offset / $clock_balance_step))}]} {$count > 0} {incr count -1} {
      add_clock_buffer clock_balance_$added $clock_balance_buffer [$clock_pin getNet] [list $clock_pin] $x $y
      incr added
      incr inserted
    }
  }
  estimate_parasitics -placement
  lassign [sink_groups clk_sample] mean groups
  if {$inserted == 0} {
    break
  }
}
puts [format "clock balance: %d delay buffers removed, %d added at clock gates, clk_sample mean arrival %.1f ps" \
  $removed $added $mean]

dict for {flop_name gate_name} $enable_flops {
  set flop [$block findInst $flop_name]
  set gate [$block findInst $gate_name]
  [$flop findITerm CLK] connect [[$gate findITerm CLK] getNet]
  lassign [$gate getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}

# each sram's gate stands beside its clock pin and is fed from the net that feeds its read register's gate, through a
# buffer beside that gate, so that the macro is clocked with the registers around it and the leaf does not reach out
# to the macro's pin edge. the read register captures on the edge after a read, so it has a gate of its own and
# never clocks the macro
proc read_register_clock {macro} {
  set counts [dict create]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [[$iterm getNet] getITerms]
    # a repair buffer may stand between the macro and its register
    for {set depth 0} {$depth < 3 && [llength $loads] > 0} {incr depth} {
      set next {}
      foreach load $loads {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          dict incr counts [[$clock getNet] getName]
        } elseif {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next {*}[[$output getNet] getITerms]
            }
          }
        }
      }
      if {[dict size $counts] > 0} {
        break
      }
      set loads $next
    }
  }
  if {[dict size $counts] == 0} {
    error "no read register found for [$macro getName]"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc read_gate {macro} {
  set block [ord::get_db_block]
  set net [$block findNet [read_register_clock $macro]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match $::clock_gate_cells [[$driver getMaster] getName]]} {
      return $driver
    }
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "the read register of [$macro getName] is not behind a clock gate"
}

set index 0
dict for {name gate} $macro_gates {
  set macro [$block findInst $name]
  set read_gate [read_gate $macro]
  set feed [[$read_gate findITerm CLK] getNet]
  lassign [$read_gate getLocation] gate_x gate_y
  set box [[$macro findITerm $macro_clock_pin] getBBox]
  set side [expr {[$macro getOrient] in {R0 MX} ? -1 : 1}]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * 2000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [add_clock_buffer clkbuf_macro_$index $macro_feed_buffer $feed [list [$gate findITerm CLK]] $gate_x $gate_y]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "$name clocked by [$gate getName] through [$buffer getName] from [$feed getName]"
  incr index
}
set problems [check_macro_gates]
if {$problems ne ""} {
  error $problems
}
global_connect
detailed_placement

# the trunk, every clock net that feeds only tree buffers, gets double spacing but keeps the default width: M5 and
# M6 take only their default width or five times it and more, and a doubled width is refused by the router
create_ndr -name $clock_trunk_name -spacing $clock_trunk_rule
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    assign_ndr -ndr $clock_trunk_name -net [$net getName]
    incr trunk_nets
  }
}
puts "$trunk_nets trunk nets under $clock_trunk_name"

# the port budgets follow the built tree, so the constraints are read again
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_to 7_cts_tree.txt {
  report_corner_slack "clock tree, before repair" $repair_corners
  report_clock_trees $repair_corners
}

# setup first, then hold with both corners in view
hold_clock_tree
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# cells on paths with slack go down in size or up in threshold, keeping 20 ps for what routing costs
if {$recover_power_percent > 0} {
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/7_cts_check.txt
check_constraints


estimate_parasitics -placement
report_to 7_cts_timing.txt {
  report_corner_slack "clock tree, after repair" $repair_corners
  report_timing_summary "clock tree"
}
report_to 7_cts_clocks.txt {
  report_clock_trees $repair_corners
  set excess [report_clock_arrival $port_register_ports $port_skew_fraction]
  puts [format "port register excess over the limit %.1f ps" $excess]
  report_unit_clocks $clock_units $clock_unit_pairs
  report_clock_slews "clock tree"
}
report_to 7_cts_paths.txt {
  foreach corner [dict keys $repair_corners] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
report_to 7_cts_units.txt {
  report_units
}
save_stage 7_cts
