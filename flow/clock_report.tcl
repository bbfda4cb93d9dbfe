source flow/common.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : $timing_modes}]
set clock_reports [expr {[info exists ::env(CLOCK_REPORTS)] ? $::env(CLOCK_REPORTS) : $report_dir}]
file mkdir $clock_reports

# one session for each mode and corner, as sign-off times them, so that no corner's latency leaks into another's
if {![info exists ::env(CLOCK_MODE)]} {
  set failed {}
  set summary {}
  foreach {mode sdc} $modes {
    foreach {corner kit_corner} $report_corners {
      set log $clock_reports/clock_${mode}_$corner.txt
      set status [catch {
        exec env CLOCK_MODE=$mode CLOCK_CORNER=$kit_corner SDC=$sdc CLOCK_DB=$database CLOCK_SPEF=$parasitics \
          openroad -no_init -no_splash -exit flow/clock_report.tcl > $log 2>@1
      }]
      lappend summary {*}[regexp -all -inline -line {^(?:clock|slew|macro gates) .*$} [read_file $log]]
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
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [liberty_files $corner $vt_flavors] {
  read_liberty $lib
}
read_db $database

# parasitics before and after the constraints, as sign-off reads them: the port references are chosen on the
# extracted delays, and a load that the constraints set reaches the reduced nets only when they are read again
proc load_parasitics {} {
  global parasitics clock_wire_layer
  if {$parasitics ne ""} {
    read_spef $parasitics
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
}
source $platform_dir/setRC.tcl
load_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
load_parasitics

# each macro behind its own gate
set problems [check_macro_gates]
if {$problems ne ""} {
  puts "macro gates $mode $corner: $problems"
  exit 1
}
puts "macro gates $mode $corner: every macro clocked through its own gate"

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
report_unit_clocks $clock_units $clock_unit_pairs

# every pin of each limited clock's tree
if {[dict size $::clock_slew_limits] == 0} {
  puts "slew $mode $corner: the constraints set no clock-path slew limit"
  exit 1
}
lassign [check_clock_slews "$mode $corner"] checked over worst_pin worst_slew
puts [format "slew %s %s: %d clock-tree pins checked, %d over the limit, worst %s %.1f ps" $mode $corner $checked $over \
  $worst_pin $worst_slew]
exit [expr {$over > 0}]
