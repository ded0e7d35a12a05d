source flow/common.tcl
set_thread_count 10
set eco_setup_margin_ps 5
set eco_swap_paths 100
# a cell on a hold path goes slower only with this much setup slack at its output
set eco_hold_setup_room_ps 40
load_stage 5_2_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# routed parasitics
# extraction drops the router's patches and rewrites the wires (run pass8's ECO database, extracted in the
# stage's own session, came out with 203,728 DEF path segments against 2,180,610 and failed DRC on 19,332 V1
# enclosures), so it runs in a session of its own and this one only reads its SPEF
exec [info nameofexecutable] -no_init -exit flow/extract_route.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_2_route.spef
}
puts "eco: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# threshold-voltage swaps, by the flow's own loop, for setup, slew and hold
# a swap keeps the cell's footprint and pins, so every wire stays as routed and the stage routes nothing;
# the resizer swaps only inside the incremental global route (outside it the session stops in the global
# router's callback, signal 11 in addDirtyNet), which then reroutes the nets of every swapped cell, and on run
# pass8's routed database such a detailed route (69 swaps and 9 hold buffers, 228 nets) counted 2,080,024
# violations at 30% of its first round, as run pass7's first try had after 1,150 slew buffers and 1,124
# resized cells; run pass7's database with hold buffers alone routed with 134 violations at that point
proc flavour_step {master direction} {
  set order {SL L R}
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavour] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $order $index]
}

proc worst_slack {kind} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

proc swappable {inst} {
  global dont_use_cells
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  # the kit's RVT views of these differ in their arcs between SS and FF (STA-1111), and paths through a swapped
  # one stopped the timer
  foreach pattern [concat $dont_use_cells {XOR* XNOR* HA* FA*}] {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the cells of the worst setup paths one flavour faster, or of the worst hold paths one flavour slower
# where their own setup slack allows, a round at a time
proc swap_flavours {kind rounds path_count} {
  global eco_setup_margin_ps eco_hold_margin_ps eco_hold_setup_room_ps
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$kind eq "setup"} {
      set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin_ps \
        -group_path_count $path_count -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -slack_max 0 \
        -group_path_count $path_count -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
      break
    }
    # the paths go stale once a cell is swapped, so the cells are chosen first
    set done [dict create]
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $done [$inst getName]] || ![swappable $inst]} {
          continue
        }
        if {$kind eq "hold" && [get_property $pin slack_max] < $eco_hold_setup_room_ps} {
          continue
        }
        set target [flavour_step [[$inst getMaster] getName] [expr {$kind eq "setup" ? "faster" : "slower"}]]
        if {$target eq "" || [set master [[ord::get_db] findMaster $target]] eq "NULL"} {
          continue
        }
        dict set done [$inst getName] [list $inst $master]
      }
    }
    dict for {name item} $done {
      lassign $item inst master
      $inst swapMaster $master
    }
    incr swaps [dict size $done]
    utl::report [format "eco: %s round %d, %d paths, %d cells swapped; setup %.2f ps, hold %.2f ps" $kind $round \
      [llength $paths] [dict size $done] [worst_slack max] [worst_slack min]]
    if {[dict size $done] == 0} {
      break
    }
  }
  return $swaps
}

# pins over the slew limit: their nets' drivers one flavour faster, flops included, a round at a time
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc swap_slew_drivers {rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [slew_violators]
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        if {[string first / [get_full_name $driver]] < 0} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        set clocked 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
            set clocked 1
          }
        }
        if {$clocked || [string match ICG* $master] || [regexp {^(XOR|XNOR|HA|FA)} $master]} {
          continue
        }
        set target [flavour_step $master faster]
        if {$target ne "" && [set faster [[ord::get_db] findMaster $target]] ne "NULL"} {
          dict set drivers [$inst getName] [list $inst $faster]
        }
      }
    }
    utl::report "eco: slew round $round, [llength $pins] pins over, [dict size $drivers] drivers one flavour faster"
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name item} $drivers {
      lassign $item inst faster
      $inst swapMaster $faster
    }
    incr swaps [dict size $drivers]
  }
  return $swaps
}

set setup_swaps [swap_flavours setup 12 $eco_swap_paths]
set slew_swaps [swap_slew_drivers 4]
utl::report "eco: [llength [slew_violators]] pins over the slew limit after the swaps"
set hold_swaps [expr {[worst_slack min] < 0 ? [swap_flavours hold 6 $eco_swap_paths] : 0}]
utl::report "eco: $setup_swaps cells one flavour faster for setup, $slew_swaps for slew, $hold_swaps one flavour slower for hold"

# reports
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_3_eco.odb
