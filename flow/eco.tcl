source flow/common.tcl
# ten threads: the incremental detailed route below takes about the memory of a full route (31 GB on run
# pass7's database with 244 nets unrouted, on eight or ten threads alike), and the machine has 47
set_thread_count 10
# repair on the routed wires, where only the nets that it changes are estimated
set eco_setup_margin_ps 5
set eco_hold_margin_ps 8
set eco_repair_iterations 300
set eco_legal_reach_um {150 150}
load_stage 5_2_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# routed parasitics
extract_routed_parasitics $flow_dir/5_2_route.spef
puts "eco: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# cells and their places before the repairs that change wires, so that the nets of new, resized or moved
# cells can be rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# congestion is allowed in the incremental routes, as in the global-route stage: without it, legalization
# after hold repair stopped the stage (GRT-0232) on the crowding that the detailed route had left
global_route -start_incremental -allow_congestion

# setup and hold only: run pass8's first ECO stage also made 16 clock drivers stronger and repaired 383 slew
# nets with 467 buffers, and its detailed route then counted 2,048,979 violations at 30% of its first round
# with the machine's memory nearly used up, as run pass7's first try had after 1,150 slew buffers; run
# pass7's database with 109 hold buffers alone routed with 134 violations at that point

# threshold-voltage swaps keep every cell's footprint and pins: on run pass8's routed database they alone took
# setup from -47.2 to +5.2 ps (69 cells); a swap outside the incremental route stops the session in the
# global router's callback (signal 11 in addDirtyNet)
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps -repair_tns $repair_tns_percent \
  -max_iterations $eco_repair_iterations -verbose
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose

# a change of threshold voltage keeps the cell's footprint and pins, so its wires stay as routed; on run pass4,
# 2,616 of the 2,742 resized cells were such swaps, and rerouting their nets took the incremental global route
# past 40 minutes
proc same_footprint {old new} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $old ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} $new ""]}]
}

# only new and resized cells move in legalization, so the wires of every other cell stay as routed
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement -max_displacement $eco_legal_reach_um
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
utl::report "eco: $locked unchanged cells held in legalization"
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$location eq [$inst getLocation] && [same_footprint $master [[$inst getMaster] getName]]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "eco: [dict size $touched] nets of new, resized or moved cells given new guides"
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $flow_dir/5_3_eco_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::report "eco: $unrouted nets without wires for the detailed route"

# detailed route of the nets without wires; the router keeps every routed net in its first three rounds
# (run pass7's route database with 244 nets' wires removed: 131 violations after 30% of the first round)
# it can stop on a pin of a net that was not touched (DRT-1231, a pin without access point): that net's
# wires go too, and the route runs again
set route_options [list -output_drc $flow_dir/5_3_eco_drc.rpt -droute_end_iter 11 -verbose 1]
proc route_again_without {options attempts} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < $attempts} {incr attempt} {
    # the error carries only its number; the pin is named in the router's output
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net for the pin without access point $pin"
    }
    set net [$iterm getNet]
    utl::report "eco: $pin has no access point; the wires of [$net getName] go and the route runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "eco: the detailed route stopped $attempts times"
}
route_again_without $route_options 4
for {set round 0} {$round < 3 && [check_antennas -report_file $flow_dir/5_3_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas -iterations 5 -jumper_only
  route_again_without $route_options 4
}

# reports
extract_routed_parasitics $flow_dir/5_3_eco.spef
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 5_3_eco.odb
