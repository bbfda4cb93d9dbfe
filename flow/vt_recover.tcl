# cells on paths with setup slack to spare go one threshold voltage up, SLVT to LVT and LVT to RVT, to a twin with the
# same footprint and pins, so the routing is untouched. an RVT cell draws about 7% less internal power than its LVT
# twin and an SLVT cell 30 to 50% more, for some 20 to 35% of delay each step, so the swaps on every path that falls
# below the margin are taken back, until none does. a second pass then tries the cells left under the threshold one
# at a time, most slack first, and keeps a swap only where the cell's own pins still meet both margins

# a cell that may change flavor: the leaf cells but clock gates, ties and physical cells, in the given flavors,
# not held by the flow (the clock tree), with a twin one step up
proc vt_twin {inst flavors} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor] || $flavor ni $flavors
      || [regexp {^(FILLER|TAPCELL|DECAP|ICG|TIE)} $master]} {
    return NULL
  }
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get {L R SL L} $flavor]]
}

# the worst setup and hold slack at a cell's outputs and, for a flop, its D input: every path through the cell
proc vt_pin_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "D"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $setup} {
        set setup $slack
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold} {
        set hold $slack
      }
    }
  }
  return [list $setup $hold]
}

# takes back the swaps on every path under a margin, until none is; returns how many
proc vt_take_back {swapped_name margin hold_floor} {
  upvar $swapped_name swapped
  set db [ord::get_db]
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
  return $taken_back
}

proc vt_recover {threshold margin hold_margin greedy_limit} {
  set db [ord::get_db]
  # a slower flop can need more hold time, so hold is kept at its margin, or where it was if it was below that
  set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
  set chosen {}
  foreach inst [sta::network_leaf_instances] {
    set twin [vt_twin $inst {L SL}]
    if {$twin eq "NULL"} {
      continue
    }
    set worst [lindex [vt_pin_slacks $inst] 0]
    if {$worst >= $threshold && $worst < 1e29} {
      lappend chosen [list [sta::sta_to_db_inst $inst] $twin]
    }
  }

  set swapped [dict create]
  foreach entry $chosen {
    lassign $entry db_inst twin
    dict set swapped [$db_inst getName] [[$db_inst getMaster] getName]
    $db_inst swapMaster $twin
  }

  set taken_back [vt_take_back swapped $margin $hold_floor]

  # second pass, one cell at a time: SLVT first, whose step saves most, then LVT, each by descending slack. flops
  # stay out of it: a flop's clock pin loads its leaf, so its swap moves the clock of every flop beside it, which a
  # check at its own pins does not see. the incremental worst slack can go stale over many single swaps, while each
  # pin's slack stays exact, so the timing is brought up to date in full before and after, and the paths under a
  # margin are searched once more
  set greedy_kept 0
  set greedy_tried 0
  set greedy_swaps [dict create]
  if {$greedy_limit > 0} {
    sta::find_timing -full_update
    foreach flavor {SL L} {
      set candidates {}
      foreach inst [sta::network_leaf_instances] {
        set twin [vt_twin $inst $flavor]
        if {$twin eq "NULL" || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$twin getName]]} {
          continue
        }
        set worst [lindex [vt_pin_slacks $inst] 0]
        if {$worst >= $margin + 2.0 && $worst < 1e29} {
          lappend candidates [list $worst $inst $twin]
        }
      }
      foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$greedy_limit - 1}]] {
        lassign $entry worst inst twin
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        $db_inst swapMaster $twin
        incr greedy_tried
        lassign [vt_pin_slacks $inst] setup hold
        if {$setup < $margin || $hold < $hold_floor} {
          $db_inst swapMaster $master
        } else {
          incr greedy_kept
          dict set greedy_swaps [$db_inst getName] [$master getName]
          if {![dict exists $swapped [$db_inst getName]]} {
            dict set swapped [$db_inst getName] [$master getName]
          }
        }
      }
    }
    sta::find_timing -full_update
    incr taken_back [vt_take_back swapped $margin $hold_floor]
    # a margin missed after the second pass takes that pass back first, to where the first left the cells
    if {[sta::worst_slack -max] < $margin - 1.0 || [sta::worst_slack -min] < $hold_floor - 1.0} {
      dict for {name master} $greedy_swaps {
        if {[dict exists $swapped $name]} {
          [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $master]
          if {[dict get $swapped $name] eq $master} {
            dict unset swapped $name
          }
          incr taken_back
        }
      }
      sta::find_timing -full_update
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
  return [list [llength $chosen] $taken_back $greedy_tried $greedy_kept]
}
