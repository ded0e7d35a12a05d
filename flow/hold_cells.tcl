# hold misses that repair leaves
# repair_timing -hold can give up on an endpoint and stop with it still short (RSZ-0064): on run pass9 it left
# tx5_ready to u_sched5.tx_last at -15.8 ps after the global route, which sign-off read as -4.19 ps at FF on
# the final layout, while the path had 77.6 ps of setup slack at SS (runs/pass9.rst); each endpoint still
# short of a small margin gets a delay cell ahead of one input pin of its worst hold path, the pin whose own
# worst setup slack is largest, where that slack leaves room for the cell at the slow corner, and the search
# repeats for a few rounds, since one cell may not cover the whole miss
proc insert_hold_cells {cell margin_ps setup_room_ps rounds reroute} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    # the pins of every path are read before any slack query, since asking for a slack can leave the paths
    # of the search stale (flow/eco.tcl)
    set candidates {}
    foreach path_end $paths {
      set pins {}
      set points [get_property $path_end points]
      foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] >= 0} {
          lappend pins $pin
        }
      }
      lappend candidates $pins
    }
    set chosen {}
    set names [dict create]
    set short 0
    foreach pins $candidates {
      set best ""
      set best_slack -1e30
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $pin
          set best_slack $slack
        }
      }
      if {$best eq "" || $best_slack < $setup_room_ps} {
        incr short
        continue
      }
      if {![dict exists $names [get_full_name $best]]} {
        dict set names [get_full_name $best] 1
        lappend chosen $best
      }
    }
    if {[llength $chosen] == 0} {
      utl::report "hold cells: round $round, [llength $paths] endpoints short, none with setup room for a cell"
      break
    }
    foreach pin $chosen {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set location [$inst getLocation]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
        -buffer_name holdcell_$inserted -net_name holdcell_net_$inserted
      incr inserted
    }
    uplevel #0 $reroute
    utl::report [format "hold cells: round %d, %d endpoints short, %d cells inserted, %d without setup room; hold %.2f ps, setup %.2f ps" \
      $round [llength $paths] [llength $chosen] $short [worst_slack min] [worst_slack max]]
  }
  return $inserted
}
