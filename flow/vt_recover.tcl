# cells on paths with setup slack to spare go from LVT to their RVT twin, which has the same footprint and pins, so
# the routing is untouched. an RVT cell draws about 7% less internal power and a seventh of the leakage for up to 35%
# more delay, so the swaps on every path that falls below the margin are taken back, until none does
proc vt_recover {threshold margin} {
  set db [ord::get_db]
  set chosen {}
  foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(FILLER|TAPCELL|ICG|TIE)} $master]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set twin [$db findMaster [regsub {_L$} $master _R]]
    if {[$db_inst isDoNotTouch] || $twin eq "NULL"} {
      continue
    }
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "D"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst >= $threshold && $worst < 1e29} {
      lappend chosen [list $db_inst $twin]
    }
  }

  set swapped [dict create]
  foreach entry $chosen {
    lassign $entry db_inst twin
    dict set swapped [$db_inst getName] [[$db_inst getMaster] getName]
    $db_inst swapMaster $twin
  }

  set taken_back 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back 0
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} db_inst] || $db_inst eq "NULL"} {
          continue
        }
        set name [$db_inst getName]
        if {[dict exists $swapped $name]} {
          $db_inst swapMaster [$db findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr back
        }
      }
    }
    incr taken_back $back
    if {$back == 0} {
      break
    }
  }
  return [list [llength $chosen] $taken_back]
}
