source flow/common.tcl
set_thread_count 12
load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# detours
# the global route's repairs reroute the nets that they change one at a time, and some two-pin nets came out
# several times longer than their pins' distance: on run pass11, 63 of them more than three times and by more
# than 60 um, the worst a BUFx16f's 53 um to a scan input over 327 um of M2 to M5 guides (211 um once
# routed, south to y 58 um and back north to y 120 um), which left that input at 363 ps of slew
# at SS against 320 once routed, where no swap can help; such a net gets the guides of a direct route, up on
# M5 from one pin's gcell and across on M6 to the other's, with a guide on every layer from M1 at both pins
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set via [$guide getViaLayer]
    if {$via ne "NULL" && [$via getName] eq [[$guide getLayer] getName]} {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
  }
  return $length
}

proc add_guide {net layer via x0 y0 x1 y1 {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# the gcell of an instance pin's centre, as a box
proc pin_gcell {iterm} {
  set grid [[ord::get_db_block] getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set box [$iterm getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2) / $step * $step}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2) / $step * $step}]
  return [list $x $y [expr {$x + $step}] [expr {$y + $step}]]
}

proc repair_detours {ratio min_um} {
  set repaired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    lassign $iterms first second
    lassign [pin_gcell $first] ax0 ay0 ax1 ay1
    lassign [pin_gcell $second] bx0 by0 bx1 by1
    set distance [expr {abs($bx0 - $ax0) + abs($by0 - $ay0)}]
    set length [guide_length $net]
    if {$length <= $ratio * $distance || $length <= [um $min_um]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    add_guide $net M1 M2 $ax0 $ay0 $ax1 $ay1 1
    add_guide $net M2 M3 $ax0 $ay0 $ax1 $ay1
    add_guide $net M3 M4 $ax0 $ay0 $ax1 $ay1
    add_guide $net M4 M5 $ax0 $ay0 $ax1 $ay1
    add_guide $net M5 M5 $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]
    add_guide $net M5 M6 $ax0 $by0 $ax1 $by1
    add_guide $net M6 M6 [expr {min($ax0, $bx0)}] $by0 [expr {max($ax1, $bx1)}] $by1
    add_guide $net M6 M5 $bx0 $by0 $bx1 $by1
    add_guide $net M5 M4 $bx0 $by0 $bx1 $by1
    add_guide $net M4 M3 $bx0 $by0 $bx1 $by1
    add_guide $net M3 M2 $bx0 $by0 $bx1 $by1
    add_guide $net M2 M1 $bx0 $by0 $bx1 $by1
    add_guide $net M1 M2 $bx0 $by0 $bx1 $by1 1
    utl::report [format "route: %s given direct guides, %.1f um between its pins' gcells, %.1f um of guides before, %.1f after" \
      [$net getName] [to_um $distance] [to_um $length] [to_um [guide_length $net]]]
    lappend repaired [$net getName]
  }
  return $repaired
}
# a two-pin net whose guides run more than detour_ratio times the distance between its pins' gcells, and
# more than detour_min_um, is taken as a detour
set detour_ratio 3.0
set detour_min_um 60
set detoured [repair_detours $detour_ratio $detour_min_um]
utl::report "route: [llength $detoured] detoured nets given direct guides"

# resistive nets
# run pass12 routed the 54 AND2 selects of one BUFx24 (net21021, 26 by 12 um) over 37 um of
# M2, 34 of M3 and 69 of M4 and read 345 ps of slew at their far end at SS, against 301 ps on run pass11's
# wires for the same guides: the routed wire decides such a net, and the strongest driver cannot help; on the
# global route's own parasitics it read 292 ps, among the ten highest, while the routed nets above 300 ps that
# it read lower are three-pin nets of weak drivers that the ECO stage's swaps take inside the limit; a signal
# net over the estimate's threshold goes up a layer pair, M2 and M4 to M6 and M3 and M5 to M7 (0.012 kohm/um
# against 0.046 on M2 and 0.020 on M4 in the kit's RC table), with a guide on every layer from M1 at each pin
proc lift_guides {net} {
  set lift {M2 M6 M3 M7 M4 M6 M5 M7}
  set boxes {}
  set pins {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    if {[$guide isConnectedToTerm]} {
      lappend pins [list $layer $via $corners]
      continue
    }
    foreach name {layer via} {
      if {[dict exists $lift [set $name]]} {
        set $name [dict get $lift [set $name]]
      }
    }
    lappend boxes [list $layer $via $corners]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item [lsort -unique $boxes] {
    lassign $item layer via corners
    add_guide $net $layer $via {*}$corners
  }
  foreach item [lsort -unique $pins] {
    lassign $item layer via corners
    add_guide $net $layer $via {*}$corners 1
    foreach {lower upper} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M6} {
      add_guide $net $lower $upper {*}$corners
    }
  }
}

# weak drivers
# the lift is not enough where one cell drives a far load: run pass14 lifted _007485_, an SDFHx1 at 448 ps on
# the global route's parasitics whose AND2 load stood 2 um away and whose scan-input load 48 um away, and
# sign-off read 320.39 ps at the far pin once routed, 0.39 over the limit, with the flop already at its fastest
# flavour. A net at buffer_slew_ps or more gets a buffer beside its driver for its loads farther than
# buffer_far_um; the new net takes a copy of the old one's guides, lifted, and both nets take guides at the
# buffer's gcell; legalization moves only the new buffers
set buffer_slew_ps 300
set buffer_far_um 20
set buffer_cell BUFx4_ASAP7_75t_R
proc pin_stack {net corners} {
  add_guide $net M1 M2 {*}$corners 1
  foreach {lower upper} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M6} {
    add_guide $net $lower $upper {*}$corners
  }
}
proc copy_guides {from to} {
  foreach guide [$from getGuides] {
    set box [$guide getBox]
    add_guide $to [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]
  }
}
proc buffer_far_loads {candidates} {
  global buffer_far_um buffer_cell
  set block [ord::get_db_block]
  set inserted {}
  if {[llength $candidates] == 0} {
    return {}
  }
  # insert_buffer places its cell through the legalizer, which a session that has not yet legalized does not
  # hold (signal 8 in Opendp::pointOffMacro); on a legal placement this moves nothing
  detailed_placement -max_displacement {20 20}
  foreach candidate $candidates {
    lassign $candidate net sta_net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      if {[get_property $pin direction] eq "input"} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > [um $buffer_far_um]} {
          lappend far $pin
        }
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set index [llength $inserted]
    insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list [to_um $dx] [to_um $dy]] \
      -buffer_name slewbuf_$index -net_name slewbuf_net_$index
    # the new net and buffer, found from a far load, since insert_buffer may make the names unique
    set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $far 0]]]
    set buffer [[net_driver $new_net] getInst]
    lappend inserted [list $net $new_net $buffer [pin_gcell $driver] [llength $far]]
  }
  if {[llength $inserted] == 0} {
    return {}
  }
  # the new buffers stand on the driver, so legalization moves them and, on a legal placement, nothing else
  detailed_placement -max_displacement {20 20}
  foreach item $inserted {
    lassign $item old new buffer driver_gcell far_count
    set gcell [pin_gcell [$buffer findITerm A]]
    copy_guides $old $new
    lift_guides $new
    # a span from the driver's gcell to the buffer's on the lower layers, for both nets
    lassign $driver_gcell ax0 ay0 ax1 ay1
    lassign $gcell bx0 by0 bx1 by1
    set span [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    foreach net [list $old $new] {
      pin_stack $net $gcell
      foreach {layer via} {M1 M2 M2 M3 M3 M2} {
        add_guide $net $layer $via {*}$span
      }
    }
    lassign [$buffer getLocation] x y
    utl::report [format "route: %s gets %s at %.2f %.2f for %d loads over %s um from its driver" \
      [$old getName] [$buffer getName] [to_um $x] [to_um $y] $far_count $buffer_far_um]
  }
  set names {}
  foreach item $inserted {
    lappend names [[lindex $item 0] getName]
  }
  return $names
}

# the estimate's slew threshold, in ps
set resistive_slew_ps 260
estimate_parasitics -global_routing
set lift_nets {}
set buffer_nets {}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in $detoured || [llength [$net getGuides]] == 0} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst >= $resistive_slew_ps} {
    lappend lift_nets [list $net $worst]
  }
  if {$worst >= $buffer_slew_ps && [llength [$net getBTerms]] == 0} {
    lappend buffer_nets [list $net $sta_net]
  }
}
set buffered [buffer_far_loads $buffer_nets]
utl::report "route: [llength $buffered] nets over $buffer_slew_ps ps on the global route's parasitics given a buffer for their far loads"
set lifted 0
foreach item $lift_nets {
  lassign $item net worst
  if {[$net getName] in $buffered} {
    continue
  }
  lift_guides $net
  incr lifted
  utl::report [format "route: %s (%d pins) up to M6 and M7, %.1f ps of slew on the global route's parasitics" \
    [$net getName] [llength [$net getITerms]] $worst]
}
utl::report "route: $lifted nets over $resistive_slew_ps ps on the global route's parasitics taken up to M6 and M7"

# detailed route
# 24 rounds at most, since the router stops once none is left: run pass7 went from 42,224 violations after the
# first round to 3 after the eighth, its last, run pass11 to none in ten rounds, and the first try of run
# pass12, held to twelve, ended with 3 (4, 4, 3 and 3 in its last four rounds)
set route_options [list -output_drc $flow_dir/5_2_route_drc.rpt -droute_end_iter 23 -verbose 1]
detailed_route {*}$route_options

# antennas
# each repair reroutes the nets it touched, so the loop stops once a check is clean
for {set round 0} {$round < 3 && [check_antennas -report_file $flow_dir/5_2_route_antennas.rpt] > 0} {incr round} {
  repair_antennas -iterations 5 -jumper_only
  detailed_route {*}$route_options
}
set antenna_violations [check_antennas -report_file $flow_dir/5_2_route_antennas.rpt]
utl::report "route: $antenna_violations antenna violations"

report_design_area
write_stage 5_2_route.odb
