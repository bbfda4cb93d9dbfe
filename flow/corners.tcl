proc read_corner_libraries {corners} {
  global tech_lef cell_lefs macro_lefs vt_flavors platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  # the sram views are typical-only, so liberty_files gives the same macro files to every corner
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    foreach lib [liberty_files $kit_corner $vt_flavors] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corner_stage {odb corners} {
  read_corner_libraries $corners
  read_db $odb
}

proc report_corner_slack {title corners} {
  puts $title
  puts [format "%-8s %10s %12s %10s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner [dict keys $corners] {
    puts [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# insertion delay as the mean latency of each clock's registers, and the spread of its port registers about that mean
proc report_clock_arrival {port_patterns limit_fraction} {
  set port_pins {}
  foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
      } else {
        lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
      }
    }
  }
  set port_registers [dict create]
  foreach pin $port_pins {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  set worst_excess -1e30
  puts [format "%-12s %-8s %9s %9s %9s %9s %9s %6s" clock corner "mean" "min" "max" "port low" "port high" "ports"]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set limit [expr {$limit_fraction * [get_property $clock period]}]
    dict for {corner mean} $means {
      set all {}
      set ports {}
      dict for {pin corner_times} $pins {
        if {![dict exists $corner_times $corner]} {
          continue
        }
        set offset [expr {[sta::time_sta_ui [dict get $corner_times $corner]] - [sta::time_sta_ui $mean]}]
        lappend all $offset
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          lappend ports $offset
        }
      }
      if {[llength $ports] == 0} {
        set ports {0}
      }
      set low [tcl::mathfunc::min {*}$ports]
      set high [tcl::mathfunc::max {*}$ports]
      puts [format "%-12s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f %6d" $name $corner [sta::time_sta_ui $mean] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $low $high [llength $ports]]
      set worst_excess [expr {max($worst_excess, max(-$low, $high) - $limit)}]
    }
    puts [format "%-12s port register limit %.1f ps about the mean" $name $limit]
  }
  return $worst_excess
}

proc report_clock_trees {corners} {
  foreach corner [dict keys $corners] {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
  }
}

# the port budgets count from clock pins, so the tree's buffers lie on port paths too, and repair would resize them;
# clock gates cannot be held, since repair buffers their enables, so no other gate size is offered instead
proc hold_clock_tree {} {
  global clock_gate_cells
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  set_dont_use $clock_gate_cells
  puts "$count clock tree buffers held"
}
