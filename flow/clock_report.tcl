source flow/settings.tcl
source flow/liberty.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : $timing_modes}]
file mkdir $report_dir

proc read_file_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# one session for each mode and corner, as sign-off times them, so that no corner's latency leaks into another's
if {![info exists ::env(CLOCK_MODE)]} {
  set failed {}
  set summary {}
  foreach {mode sdc} $modes {
    foreach {corner kit_corner} $report_corners {
      set log $report_dir/clock_${mode}_$corner.txt
      set status [catch {
        exec env CLOCK_MODE=$mode CLOCK_CORNER=$kit_corner SDC=$sdc CLOCK_DB=$database CLOCK_SPEF=$parasitics \
          openroad -no_init -no_splash -exit flow/clock_report.tcl > $log 2>@1
      }]
      lappend summary {*}[regexp -all -inline -line {^(?:clock|slew) .*$} [read_file_text $log]]
      if {$status} {
        lappend failed "$mode $corner"
      }
    }
  }
  puts [join $summary \n]
  if {[llength $failed] > 0} {
    puts "clock report failed in: [join $failed {, }]"
    exit 1
  }
  puts "clock report passed"
  exit 0
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner $vt_flavors] {
  read_liberty $lib
}
read_db $database

# clock-path slew limits, as the constraints give them
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set values {}
    foreach word $args {
      if {![string match -* $word]} {
        lappend values $word
      }
    }
    foreach clock [get_clocks -quiet [lindex $values 1]] {
      dict set clock_slew_limits [get_name $clock] [lindex $values 0]
    }
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# skew and insertion delay
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
set skew [sta::worst_clock_skew -setup]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  set values {}
  dict for {pin corners} $pins {
    dict for {key time} $corners {
      lappend values [sta::time_sta_ui $time]
    }
  }
  if {[llength $values] == 0} {
    puts "clock $name $mode $corner: no register reached"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock %s %s %s: insertion mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps" $name $mode $corner \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts [format "clock skew %s %s: worst setup skew %.1f ps" $mode $corner $skew]

# every pin on the nets of each clock's tree, from its source port to the register clock pins
if {[dict size $clock_slew_limits] == 0} {
  puts "slew $mode $corner: the constraints set no clock-path slew limit"
  exit 0
}
set block [ord::get_db_block]
set over 0
set checked 0
dict for {name limit} $clock_slew_limits {
  set nets {}
  foreach source [get_property [get_clocks $name] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not in the timing graph"
      }
      set slew [get_property $pin slew_max]
      incr checked
      if {$slew > $limit} {
        puts [format "slew %s %s: %s %.1f ps over the limit of %.1f ps" $mode $corner [get_full_name $pin] $slew $limit]
        incr over
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      # the tree continues through buffers, inverters, gates and muxes, never through a register
      if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq $iterm && [string match *Q* [join [lmap term [[$inst getMaster] getMTerms] {$term getName}]]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "slew $mode $corner: $checked clock-tree pins checked, $over over the limit"
exit [expr {$over > 0}]
