proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# the clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a flop may end a chain only if every start point of its data cone is a flop of its own clock,
# so that the scan output never hangs on the first stage of a synchronizer
proc ends_chain_safely {inst domain domains} {
  set seen [dict create]
  set queue [list [[$inst findITerm D] getNet]]
  set steps 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[incr steps] > 400} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[string match *dbBTerm $driver]} {
      return 0
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [string match TIE* [$master getName]]} {
      continue
    }
    if {[is_scan_flop $cell]} {
      if {[dict get $domains [$cell getName]] ne $domain} {
        return 0
      }
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# strips of equal count from west to east; each strip runs north on its west half and back south on its east half
proc order_by_location {flops count} {
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst {*}[centre $inst]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach item [concat $west $east] {
      lappend order [lindex $item 0]
    }
    lappend chains $order
  }
  return $chains
}

proc connect_port_net {block port net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

proc stitch_scan_chains {chains_per_clock report} {
  set block [ord::get_db_block]
  set domains [dict create]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_root $inst]
    if {![dict exists $chains_per_clock $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict set domains [$inst getName] $clock
    dict lappend by_clock $clock $inst
  }

  set chain_index 0
  set lines {}
  dict for {clock count} $chains_per_clock {
    if {![dict exists $by_clock $clock]} {
      error "no scan flop on $clock"
    }
    foreach order [order_by_location [dict get $by_clock $clock] $count] {
      set last [expr {[llength $order] - 1}]
      while {$last >= 0 && ![ends_chain_safely [lindex $order $last] $clock $domains]} {
        incr last -1
      }
      if {$last < 0} {
        error "chain $chain_index on $clock has no flop that may end it"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        [$block findBTerm "scan_in\[$chain_index\]"] connect $previous
      }
      foreach inst $order {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      connect_port_net $block "scan_out\[$chain_index\]" $previous
      lappend lines [format "chain %2d  %-10s %5d flops  first %s  last %s" $chain_index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
      incr chain_index
    }
  }

  # scan outputs were tied low until now
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set net [[output_iterm $inst] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  set channel [open $report w]
  puts $channel [join $lines "\n"]
  close $channel
}
