source flow/common.tcl
source flow/corners.tcl
package require json

set views_dir $::env(VIEWS_DIR)
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "problem: $text"
}

proc require_file {path} {
  if {![file exists $path]} {
    problem "$path is missing"
    return 0
  }
  return 1
}

# pins that a view lacks or adds, and pins of another direction
proc compare_pins {view expected found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ([dict get $found $name], rtl $direction)"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    problem "$view lacks [llength $missing] of the rtl's ports: [join $missing { }]"
  }
  if {[llength $extra] > 0} {
    problem "$view has [llength $extra] pins that the rtl lacks: [join $extra { }]"
  }
  if {[llength $turned] > 0} {
    problem "$view has pins of another direction: [join $turned {, }]"
  }
  puts [format "%-14s %4d pins, %d missing, %d extra, %d of another direction" $view [dict size $found] \
    [llength $missing] [llength $extra] [llength $turned]]
}

# rtl ports, bit by bit, as yosys lists them
set rtl_ports [dict create]
foreach line [split [read_file $::env(RTL_PORTS)] \n] {
  if {![regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} [string trim $line] -> direction msb lsb name]} {
    continue
  }
  if {$msb == 0 && $lsb == 0} {
    dict set rtl_ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set rtl_ports "$name\[$bit\]" $direction
  }
}
if {[dict size $rtl_ports] == 0} {
  error "no ports of $design in $::env(RTL_PORTS)"
}
set clocks {}
foreach clock [dict get [json::json2dict [read_file design.json]] clocks] {
  lappend clocks [dict get $clock port]
}
puts "rtl: [dict size $rtl_ports] port bits, clocks [join $clocks {, }]"

# libraries for the netlist and the constraints
read_libraries

# abstract: signal pins, supply pins on the top supply layer, obstructions on every routing layer up to it
set abstract $views_dir/$design.lef
if {[require_file $abstract]} {
  read_lef $abstract
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    problem "$abstract has no macro $design"
  } else {
    set pins [dict create]
    set supplies [dict create]
    foreach term [$master getMTerms] {
      set shapes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [[$box getTechLayer] getName]
        }
      }
      if {[llength $shapes] == 0} {
        problem "abstract pin [$term getName] has no shape"
      }
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supplies [$term getName] [list [$term getSigType] [lsort -unique $shapes]]
      } else {
        dict set pins [$term getName] [string tolower [$term getIoType]]
      }
    }
    compare_pins abstract $rtl_ports $pins
    foreach net $supply_nets type {POWER GROUND} {
      if {![dict exists $supplies $net]} {
        problem "abstract has no supply pin $net"
        continue
      }
      lassign [dict get $supplies $net] found_type layers
      if {$found_type ne $type || $layers ne [list $supply_pin_layer]} {
        problem "abstract supply pin $net is $found_type on [join $layers {, }], not $type on $supply_pin_layer"
      }
    }
    puts "abstract supply pins: [join [lmap {net entry} $supplies {format "%s %s on %s" $net {*}$entry}] {, }]"
    set obstructed {}
    foreach box [$master getObstructions] {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set top_level [[[[ord::get_db] getTech] findLayer $supply_pin_layer] getRoutingLevel]
    set open {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $obstructed} {
        lappend open [$layer getName]
      }
    }
    if {[llength $open] > 0} {
      problem "abstract has no obstruction on [join $open {, }]"
    }
    puts "abstract obstructions on [join [lsort -unique $obstructed] { }]"
  }
}

# timing models: pins, and each clock marked with its insertion delay
foreach corner [dict values $report_corners] {
  set model $views_dir/${design}_$corner.lib
  if {![require_file $model]} {
    continue
  }
  read_liberty $model
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    problem "$model has no cell $design"
    continue
  }
  set pins [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set pins [$port name] [get_property $port direction]
    }
  }
  $ports finish
  # write_timing_model lists the supply ports as plain inputs
  foreach net $supply_nets {
    dict unset pins $net
  }
  compare_pins "model $corner" $rtl_ports $pins
  set tree_arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[string match "* clock tree path" [$arc_set role]]} {
      lappend tree_arcs "[get_name [$arc_set to]] [$arc_set role]"
    }
  }
  foreach clock $clocks {
    set pin [get_lib_pins -quiet ${design}_$corner/$design/$clock]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      problem "model $corner has no clock pin $clock"
      continue
    }
    foreach side {min max} {
      if {"$clock $side clock tree path" ni $tree_arcs} {
        problem "model $corner gives $clock no $side clock tree path"
      }
    }
  }
}

# netlist
set netlist $views_dir/$design.v
if {[require_file $netlist]} {
  read_verilog $netlist
  link_design $design
  set pins [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  compare_pins netlist $rtl_ports $pins
}

# constraints of each mode: every clock, and a budget at every other port. a port without a delay passes only where
# the mode holds it constant or bounds it as an asynchronous input.
set budgets [dict create]

proc record {kind arguments} {
  global budgets mode
  set objects [lindex $arguments end]
  if {$kind eq "bound"} {
    set index [lsearch -exact $arguments -from]
    set objects [expr {$index < 0 ? {} : [lindex $arguments $index+1]}]
  }
  set side [expr {"-max" in $arguments ? "max" : "-min" in $arguments ? "min" : "both"}]
  set clock {}
  if {[set index [lsearch -exact $arguments -clock]] >= 0 && [catch {get_name [lindex $arguments $index+1]} clock]} {
    set clock {}
  }
  if {$kind eq "clock"} {
    set clock [lindex $arguments [lsearch -exact $arguments -name]+1]
  }
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      continue
    }
    set entries [expr {[dict exists $budgets $mode $kind $name] ? [dict get $budgets $mode $kind $name] : {}}]
    dict set budgets $mode $kind $name [linsert $entries end [list $clock $side]]
  }
}

foreach {command kind} {create_clock clock set_input_delay input set_output_delay output set_case_analysis constant
  set_max_delay bound} {
  # sdc_file_line reads each frame's command as a list, so the wrapper's lines must be lists
  rename $command sdc_$command
  proc $command {args} "record $kind \$args\nuplevel 1 \[linsert \$args 0 sdc_$command\]"
}

foreach mode [dict keys $timing_modes] {
  set constraints $views_dir/${design}_$mode.sdc
  if {![require_file $constraints]} {
    continue
  }
  dict set budgets $mode [dict create clock {} input {} output {} constant {} bound {}]
  utl::teeStringBegin
  set status [catch {read_sdc -mode $mode $constraints} message]
  set messages [utl::teeStringEnd]
  if {$status} {
    problem "$constraints does not read: $message"
    continue
  }
  foreach line [lsort -unique [regexp -all -line -inline {^.*(?:not found|matches nothing|no .* match).*$} $messages]] {
    problem "$constraints: $line"
  }
  set found [dict get $budgets $mode]

  set named {}
  foreach clock $clocks {
    if {![dict exists $found clock $clock]} {
      problem "$mode defines no clock on $clock"
      continue
    }
    lappend named "[lindex [dict get $found clock $clock] 0 0] on $clock"
  }

  set counts [dict create delay 0 constant 0 bound 0]
  set misses [dict create]
  dict for {name direction} $rtl_ports {
    if {$name in $clocks} {
      continue
    }
    set kind [expr {$direction eq "output" ? "output" : "input"}]
    set sides {}
    set clockless 0
    if {[dict exists $found $kind $name]} {
      foreach entry [dict get $found $kind $name] {
        lassign $entry clock side
        if {$clock eq ""} {
          incr clockless
        } else {
          lappend sides $side
        }
      }
    }
    if {"both" in $sides || ("max" in $sides && "min" in $sides)} {
      dict incr counts delay
    } elseif {$kind eq "input" && [dict exists $found constant $name]} {
      dict incr counts constant
    } elseif {$kind eq "input" && [dict exists $found bound $name]} {
      dict incr counts bound
    } elseif {$clockless > 0} {
      dict lappend misses "an $kind delay on no clock" $name
    } elseif {[llength $sides] > 0} {
      dict lappend misses "only a -[lindex $sides 0] $kind delay" $name
    } else {
      dict lappend misses "no $kind delay" $name
    }
  }
  dict for {miss names} $misses {
    problem "$mode gives $miss to [join $names { }]"
  }
  puts [format "%-14s clocks %s; %d ports with delays, %d held constant, %d bounded as asynchronous" $mode \
    [join $named {, }] [dict get $counts delay] [dict get $counts constant] [dict get $counts bound]]
}

if {[llength $problems] > 0} {
  puts "check_views: [llength $problems] problems in $views_dir"
  exit 1
}
puts "check_views: the views in $views_dir match the rtl's [dict size $rtl_ports] port bits and carry every clock and port budget"
