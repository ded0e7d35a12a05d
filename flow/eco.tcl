source flow/common.tcl
set_thread_count 10
set eco_setup_margin_ps 5
set eco_swap_paths 100
# a cell on a hold path goes slower only with this much setup slack at its output
set eco_hold_setup_room_ps 40
# port registers are held this near the registers' mean arrival at SS (sign-off: 44.45 ps at every corner)
set eco_port_tolerance_ps 30
set eco_clock_rounds 8
set eco_clock_room_ps 10
# a clock buffer swapped for hold may take the port registers this far past the tolerance
set eco_port_hold_room_ps 8
# clock pins above this slew at SS get their leaf's driver one flavour faster (sign-off: 60 ps at TT, which
# read 69.3 where SS read 72.9 on run pass8)
set eco_clock_slew_ps 56
# leakage recovery: a cell goes one flavour slower where its output keeps this much setup slack, and its net
# this fraction of the slew limit at the driver and at every load
set eco_recover_from_ps 25
set eco_recover_keep_ps 15
set eco_recover_slew_fraction 0.85
# the slew swaps aim this far inside the kit's 320 ps limit: sign-off's extraction read the worst data pin of run
# pass13 at 319.96 ps where this stage's own found none over 320
set eco_slew_target_ps 312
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
    # the paths go stale once a cell is swapped, and a path of the hold search once the setup slack is asked
    # for (on run pass9 reading the points of the next one stopped the session, signal 11 in
    # PathExpanded::expand), so every path's output pins are read first and the cells chosen after
    set pins {}
    foreach path_end $paths {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
          lappend pins $pin
        }
      }
    }
    set done [dict create]
    foreach pin $pins {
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

# the tree stage's procedures, read without running the stage: clock paths, arrivals, the registers of clk
# and those on port paths
proc source_procs {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[string match "proc *" $command]} {
        uplevel #0 $command
      }
      set command ""
    }
  }
}
source_procs flow/cts.tcl
source_procs flow/port_balance.tcl

# clock buffers one flavour faster or slower on the routed wires
# the tree stage balanced the port registers on placement parasitics; on run pass8's routed wires the input
# registers' branch came out 26 ps earlier and the video pipe's leaves 4 ps later against the rest than the
# estimate had them, which put them at -48 and +52.3 ps from the mean at SS; a buffer swapped keeps its
# footprint, so no wire moves
proc clock_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc swap_clock_slew {} {
  global eco_clock_slew_ps
  set drivers [dict create]
  foreach inst [clock_registers] {
    set pin [get_pins "[plain_name $inst]/CLK"]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $eco_clock_slew_ps} {
      continue
    }
    set driver [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    if {[clock_buffer $driver]} {
      dict set drivers [$driver getName] $driver
    }
  }
  set swapped 0
  dict for {name driver} $drivers {
    set target [flavour_step [[$driver getMaster] getName] faster]
    if {$target ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $target]
      incr swapped
    }
  }
  utl::report "eco: [dict size $drivers] leaves with clock pins over $eco_clock_slew_ps ps of slew at SS, $swapped drivers one flavour faster"
  return $swapped
}

# a leaf's port registers out of the tolerance move by the buffer nearest to them under which every port
# register is out on the same side or has room for a stage's change (eco_clock_room_ps) inside the
# tolerance, one such buffer a leaf and a round
proc shift_room {sinks offsets direction} {
  global eco_port_tolerance_ps eco_clock_room_ps
  foreach sink $sinks {
    if {![dict exists $offsets [$sink getName]]} {
      continue
    }
    set offset [dict get $offsets [$sink getName]]
    if {$direction eq "slower" && $offset > -$eco_port_tolerance_ps && $offset + $eco_clock_room_ps > $eco_port_tolerance_ps} {
      return 0
    }
    if {$direction eq "faster" && $offset < $eco_port_tolerance_ps && $offset - $eco_clock_room_ps < -$eco_port_tolerance_ps} {
      return 0
    }
  }
  return 1
}

proc balance_port_clocks {port_regs all_registers} {
  global eco_port_tolerance_ps eco_clock_rounds
  set swaps 0
  set leaves [dict create]
  foreach inst $port_regs {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  for {set round 0} {$round < $eco_clock_rounds} {incr round} {
    set mean [mean_arrival $all_registers]
    set offsets [dict create]
    set out {}
    dict for {leaf registers} $leaves {
      set offset [expr {[mean_arrival $registers] - $mean}]
      foreach inst $registers {
        dict set offsets [$inst getName] $offset
      }
      if {abs($offset) > $eco_port_tolerance_ps} {
        lappend out [list [lindex $registers 0] [expr {$offset > 0 ? "faster" : "slower"}] $offset]
      }
    }
    set values [lmap inst $port_regs {expr {[pin_arrival [plain_name $inst]/CLK] - $mean}}]
    utl::report [format "eco: clock round %d, port registers from %+.1f to %+.1f ps of the mean %.1f at SS, %d leaves out" \
      $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $out]]
    if {[llength $out] == 0} {
      break
    }
    set chosen [dict create]
    foreach item $out {
      lassign $item register direction
      lassign [clock_path $register] path port
      foreach upper $path {
        if {![clock_buffer $upper] || [dict exists $chosen [$upper getName]]} {
          continue
        }
        if {![shift_room [sinks_below $upper] $offsets $direction]} {
          break
        }
        set target [flavour_step [[$upper getMaster] getName] $direction]
        if {$target ne ""} {
          dict set chosen [$upper getName] [list $upper $target]
          break
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name item} $chosen {
      lassign $item inst target
      $inst swapMaster [[ord::get_db] findMaster $target]
    }
    incr swaps [dict size $chosen]
  }
  return $swaps
}

set clock_slew_swaps [swap_clock_slew]
set port_regs [port_registers]
set all_registers [clock_registers]
set clock_swaps [balance_port_clocks $port_regs $all_registers]
utl::report "eco: $clock_swaps clock buffers swapped for the port registers"

# the port delays count from the registers' mean arrival, which the SDC takes when it is read: read before the
# routed wires and the swaps above, it had the flow time the output paths against another pin than sign-off
# did (on run pass8's database sign-off found scan_out[12] 3.9 ps short where the flow saw more than 15 ps of
# slack), so it is read once more, and the wires after it
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_2_route.spef
}

# the sum of the hold misses, in ps, over every endpoint that misses
proc hold_misses {} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set total [expr {$total - [get_property $path_end slack]}]
  }
  return $total
}

# the port registers' largest distance from the registers' mean arrival at SS
proc port_spread {} {
  global port_regs all_registers
  set mean [mean_arrival $all_registers]
  return [tcl::mathfunc::max {*}[lmap inst $port_regs {expr {abs([pin_arrival [plain_name $inst]/CLK] - $mean)}}]]
}

# setup misses that the flavours of their data paths cannot close: a clock buffer one flavour slower above the
# capturing register or gate, or one faster above the launching register, the nearest not yet tried on each
# side, kept only where the sum of setup misses falls, the sum of hold misses does not grow and the port
# registers stay within the tolerance and a little room; on run pass9's routed wires the sink gates' enables
# (u_cg_sink5.u_icg/ENA at -31.7 ps) come from the sequencer through seven cells against a gate clock 329 ps
# ahead of the launching register's
proc setup_misses {} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set total [expr {$total - [get_property $path_end slack]}]
  }
  return $total
}

proc nearest_clock_buffer {pin direction tried} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  lassign [clock_path $inst] path port
  foreach upper $path {
    if {[clock_buffer $upper] && ![dict exists $tried "[$upper getName] $direction"] \
        && [flavour_step [[$upper getMaster] getName] $direction] ne ""} {
      return $upper
    }
  }
  return ""
}

proc setup_by_clock {rounds} {
  global eco_port_tolerance_ps eco_port_hold_room_ps
  set kept 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
      set capture [nearest_clock_buffer [get_property $path_end endpoint] slower $tried]
      if {$capture ne ""} {
        lappend candidates [list $capture slower]
        dict set tried "[$capture getName] slower" 1
      }
      set launch [nearest_clock_buffer [get_property $path_end startpoint] faster $tried]
      if {$launch ne ""} {
        lappend candidates [list $launch faster]
        dict set tried "[$launch getName] faster" 1
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    foreach item $candidates {
      lassign $item buffer direction
      set master [$buffer getMaster]
      set target [flavour_step [$master getName] $direction]
      if {$target eq ""} {
        continue
      }
      set setup_before [setup_misses]
      if {$setup_before == 0} {
        return $kept
      }
      set hold_before [hold_misses]
      set spread_before [port_spread]
      $buffer swapMaster [[ord::get_db] findMaster $target]
      set setup_after [setup_misses]
      set hold_after [hold_misses]
      set spread_after [port_spread]
      if {$setup_after >= $setup_before || $hold_after > $hold_before \
          || $spread_after > max($spread_before, $eco_port_tolerance_ps + $eco_port_hold_room_ps)} {
        $buffer swapMaster $master
      } else {
        incr kept
        utl::report [format "eco: %s one flavour %s for setup; setup misses %.2f to %.2f ps in all, hold misses %.2f to %.2f, port registers within %.1f ps" \
          [$buffer getName] $direction $setup_before $setup_after $hold_before $hold_after $spread_after]
      }
    }
  }
  return $kept
}

set setup_swaps [swap_flavours setup 12 $eco_swap_paths]
set setup_clock_swaps [expr {[worst_slack max] < 0 ? [setup_by_clock 6] : 0}]
utl::report "eco: $setup_clock_swaps clock buffers swapped for setup; setup [format %.2f [worst_slack max]] ps, hold [format %.2f [worst_slack min]] ps"
set_max_transition $eco_slew_target_ps [current_design]
set slew_swaps [swap_slew_drivers 4]
utl::report "eco: [llength [slew_violators]] pins over the slew limit after the swaps"
set hold_swaps [expr {[worst_slack min] < 0 ? [swap_flavours hold 6 $eco_swap_paths] : 0}]
utl::report "eco: $setup_swaps cells one flavour faster for setup, $slew_swaps for slew, $hold_swaps one flavour slower for hold"

# hold misses whose data paths are all at the slowest flavour: the nearest clock buffer above the capturing
# register not yet tried one flavour faster, a round at a time, kept only where setup stays at the margin (or
# where it stood), the sum of hold misses falls and the port registers stay within the tolerance and a little
# room; on run pass9's global route, tx5_ready reached u_sched5.tx_last through three RVT cells in 51 ps
# at FF, against a capture clock 52 ps after the mean that the input budget counts from, and the resizer
# left -15.8 ps there after twelve hold buffers; on that database's placement parasitics six such swaps
# took hold from -14.1 to +0.5 ps
proc hold_by_clock {rounds} {
  global eco_setup_margin_ps eco_port_tolerance_ps eco_port_hold_room_ps
  set kept 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst findITerm CLK] eq "NULL"} {
        continue
      }
      lassign [clock_path $inst] path port
      foreach upper $path {
        if {[clock_buffer $upper] && ![dict exists $tried [$upper getName]] \
            && [flavour_step [[$upper getMaster] getName] faster] ne ""} {
          dict set drivers [$upper getName] $upper
          break
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name driver} $drivers {
      dict set tried $name 1
      set master [$driver getMaster]
      set target [flavour_step [$master getName] faster]
      if {$target eq ""} {
        continue
      }
      set setup_before [worst_slack max]
      set hold_before [hold_misses]
      set spread_before [port_spread]
      $driver swapMaster [[ord::get_db] findMaster $target]
      set setup_after [worst_slack max]
      set hold_after [hold_misses]
      set spread_after [port_spread]
      if {$setup_after < min($setup_before, $eco_setup_margin_ps) || $hold_after >= $hold_before \
          || $spread_after > max($spread_before, $eco_port_tolerance_ps + $eco_port_hold_room_ps)} {
        $driver swapMaster $master
      } else {
        incr kept
        utl::report [format "eco: %s one flavour faster for hold; hold misses %.2f to %.2f ps in all, setup %.2f to %.2f ps, port registers within %.1f ps" \
          $name $hold_before $hold_after $setup_before $setup_after $spread_after]
      }
    }
  }
  return $kept
}
set hold_clock_swaps [expr {[worst_slack min] < 0 ? [hold_by_clock 8] : 0}]
utl::report "eco: $hold_clock_swaps clock buffers one flavour faster for hold; setup [format %.2f [worst_slack max]] ps, hold [format %.2f [worst_slack min]] ps"

# leakage recovery
# the repairs before the route aimed at 25 ps of setup margin and 30% of slew margin with low-threshold cells,
# and on run pass8's final netlist the SLVT and LVT cells (3,166 and 8,626 of 77,000) drew 94.4 of the 105.4 uW
# of leakage, the larger part of idle power; with the routed wires known, each such cell whose output keeps
# its setup slack and slew goes one flavour slower, from the largest slack down; the exclusive-or and adder
# cells go no slower than LVT, since the kit's RVT views of them stop the timer (STA-1111)
proc recoverable {inst} {
  global dont_use_cells
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L)$} $master -> flavour] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  if {[regexp {^(XOR|XNOR|HA|FA)} $master] && $flavour eq "L"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# the least setup slack and the largest net slew over a cell's outputs
proc output_margins {pins} {
  set slack INF
  set slew 0.0
  foreach pin $pins {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
    set slew [expr {max($slew, [net_worst_slew $pin])}]
  }
  return [list $slack $slew]
}

# the largest slew on a driver's net, at the driver or at any load, where the wire adds to it
proc net_worst_slew {pin} {
  set worst 0.0
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set worst [expr {max($worst, [get_property $other slew_max_rise], [get_property $other slew_max_fall])}]
  }
  return $worst
}

proc recover_leakage {} {
  global eco_recover_from_ps eco_recover_keep_ps eco_recover_slew_fraction
  set limit [expr {$eco_recover_slew_fraction * 320.0}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![recoverable $inst]} {
      continue
    }
    set pins [output_pins $inst]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [output_margins $pins] slack slew
    if {($slack eq "INF" || $slack >= $eco_recover_from_ps) && $slew <= $limit} {
      lappend candidates [list $inst $pins [expr {$slack eq "INF" ? 1e9 : $slack}]]
    }
  }
  set kept 0
  set undone 0
  foreach item [lsort -real -decreasing -index 2 $candidates] {
    lassign $item inst pins
    set master [$inst getMaster]
    set target [flavour_step [$master getName] slower]
    if {$target eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    lassign [output_margins $pins] slack slew
    if {($slack ne "INF" && $slack < $eco_recover_keep_ps) || $slew > $limit} {
      $inst swapMaster $master
      incr undone
    } else {
      incr kept
    }
    if {($kept + $undone) % 2000 == 0} {
      utl::report "eco: leakage recovery, [expr {$kept + $undone}] cells tried, $kept kept"
    }
  }
  utl::report "eco: leakage recovery, [llength $candidates] cells with $eco_recover_from_ps ps of setup slack or more, $kept one flavour slower, $undone left as they were"
  return $kept
}

set recovered [recover_leakage]
set setup_after [worst_slack max]
if {$setup_after < 0} {
  incr setup_swaps [swap_flavours setup 4 $eco_swap_paths]
}
utl::report "eco: $recovered cells one flavour slower for leakage; setup [format %.2f [worst_slack max]] ps, hold [format %.2f [worst_slack min]] ps"

# the hold swaps take no heed of slew, so the slew swaps run once more at the end
incr slew_swaps [swap_slew_drivers 2]
utl::report "eco: [llength [slew_violators]] pins over $eco_slew_target_ps ps of slew at the end; setup [format %.2f [worst_slack max]] ps, hold [format %.2f [worst_slack min]] ps"

# clock pins: the largest slew at SS and the port registers' spread, for the record
set clock_slew_worst 0.0
foreach inst $all_registers {
  set pin [get_pins "[plain_name $inst]/CLK"]
  set clock_slew_worst [expr {max($clock_slew_worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
utl::report [format "eco: clock pins at most %.1f ps of slew at SS; port registers within %.1f ps of the registers' mean at SS" \
  $clock_slew_worst [port_spread]]

# reports
# after some thousand swaps the session's incremental worst slack read -1,257 ps where every path group's
# worst path met (run pass8's database, the recovery's first trial); the delays are found again first
sta::delays_invalid
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_3_eco.odb
