# clock-path slew limits, as the constraints give them: set_max_transition -clock_path is recorded here while the
# constraints are read, and check_clock_slews reads the slew at every pin of each limited clock's tree
set ::clock_slew_limits [dict create]
if {[info commands sdc_set_max_transition] eq ""} {
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set values {}
      foreach word $args {
        if {![string match -* $word]} {
          lappend values $word
        }
      }
      foreach clock [get_clocks -quiet [lindex $values 1]] {
        dict set ::clock_slew_limits [get_name $clock] [lindex $values 0]
      }
    }
    sdc_set_max_transition {*}$args
  }
}

# every pin on the nets of each limited clock's tree, from its source port through buffers, inverters and gates to
# the register and macro clock pins; prints each pin over its limit and returns {pins checked, pins over, worst pin,
# worst slew}. with several corners loaded, a pin's slew is its worst over them.
proc check_clock_slews {label} {
  set block [ord::get_db_block]
  set over 0
  set checked 0
  set worst_pin ""
  set worst_slew 0.0
  dict for {name limit} $::clock_slew_limits {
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
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          puts [format "slew %s: %s %.1f ps over the limit of %.1f ps" $label [get_full_name $pin] $slew $limit]
          incr over
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        # the tree continues through buffers, inverters, gates and muxes, never through a register or a macro
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq $iterm
            && [string match *Q* [join [lmap term [[$inst getMaster] getMTerms] {$term getName}]]]} {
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
  return [list $checked $over $worst_pin $worst_slew]
}
