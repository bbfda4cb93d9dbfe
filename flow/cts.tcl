source flow/common.tcl
source flow/corners.tcl

open_corner_stage $build_dir/6_detail_place.odb $repair_corners
read_constraints
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

# the tree builder puts macros on a tree of their own, clocked well apart from the registers around them, so the
# sram clock pins leave its view here and join the register tree afterwards
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm $macro_clock_pin] disconnect
    lappend macros $inst
  }
}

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

# both trees; the tree builder balances the gated branches against the free ones with delay buffers
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none

# each sram gets a buffer of its own beside its clock pin, fed from the net above the leaf that clocks its read
# register, so that it neither loads that leaf nor runs late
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
set index 0
foreach macro $macros {
  set leaf [$block findNet [read_register_clock $macro]]
  set feed $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set pin [$macro findITerm $macro_clock_pin]
  set box [$pin getBBox]
  set side [expr {[$macro getOrient] in {R0 MX} ? -1 : 1}]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * 2000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  add_clock_buffer clkbuf_macro_$index $macro_clock_buffer $feed [list $pin] $x $y
  puts "[$macro getName] clocked beside [$leaf getName] from [$feed getName]"
  incr index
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
