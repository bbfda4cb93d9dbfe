source flow/common.tcl
source flow/corners.tcl

set view $::env(VIEW)
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_SPEF)
set target $::env(VIEW_FILE)

switch $view {
  abstract {
    open_stage $database
    write_abstract_lef -bloat_occupied_layers $target
  }

  model {
    # one corner alone in the session: with several loaded, every model gets the slow corner's clock-to-output
    set corner $::env(VIEW_CORNER)
    open_corner_stage $database [dict create $corner $corner]
    read_spef $parasitics
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $target
  }

  constraints {
    # the reference register of each clock is the one nearest the mean arrival at all three corners together
    open_corner_stage $database $report_corners
    foreach corner [dict keys $report_corners] {
      read_spef -corner $corner $parasitics
    }
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $target

    # reference registers against the mean arrival
    foreach clock [all_clocks] {
      lassign [::clock_arrival::measure $clock] name pins means
      foreach key [array names ::clock_arrival::chosen "$name,*"] {
        set pin $::clock_arrival::chosen($key)
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {corner mean} $means {
          set offset [expr {[dict get $arrivals $name $corner] - $mean}]
          puts [format "reference %s %s %s: mean arrival %.1f ps, reference register %+.1f ps" $name $corner \
            [get_full_name $pin] [sta::time_sta_ui $mean] [sta::time_sta_ui $offset]]
        }
      }
    }
  }

  default {
    error "unknown view $view"
  }
}
