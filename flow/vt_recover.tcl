# cells on paths with setup slack to spare go one threshold voltage up, SLVT to LVT and LVT to RVT, to a twin with the
# same footprint and pins, so the routing is untouched. an RVT cell draws about 7% less internal power than its LVT
# twin and an SLVT cell 30 to 50% more, for some 20 to 35% of delay each step, so the swaps on every path that falls
# below the margin are taken back, until none does
proc vt_recover {threshold margin hold_margin} {
  set db [ord::get_db]
  # a slower flop can need more hold time, so hold is kept at its margin, or where it was if it was below that
  set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
  set chosen {}
  foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor] || [regexp {^(FILLER|TAPCELL|ICG|TIE)} $master]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set twin [$db findMaster $stem[dict get {L R SL L} $flavor]]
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
  for {set pass 0} {$pass < 100} {incr pass} {
    # paths go stale at the next search or swap, so each search's cells are read at once
    set names [dict create]
    foreach {delay floor} [list max $margin min $hold_floor] {
      foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 8 \
          -slack_max $floor] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {![catch {sta::sta_to_db_inst [$pin instance]} db_inst] && $db_inst ne "NULL"} {
            dict set names [$db_inst getName] 1
          }
        }
      }
    }
    set back 0
    foreach name [dict keys $names] {
      if {[dict exists $swapped $name]} {
        [[ord::get_db_block] findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr back
      }
    }
    incr taken_back $back
    if {$back == 0} {
      break
    }
  }

  # a margin still missed is not left to chance: every swap goes back. a path without a swapped cell can still move
  # by a fraction of a picosecond, through the pin loads of swapped neighbours, so that much is allowed
  if {[sta::worst_slack -max] < $margin - 1.0 || [sta::worst_slack -min] < $hold_floor - 1.0} {
    dict for {name master} $swapped {
      [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $master]
      incr taken_back
    }
  }
  return [list [llength $chosen] $taken_back]
}
