source flow/common.tcl
# ten threads: the detailed route below peaks near the routing stage's 35 GB on twelve, and the machine has 47
set_thread_count 10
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

# cells and their places before repair, so that the nets of new, resized or moved cells can be rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# congestion is allowed in the incremental routes, as in the global-route stage: without it, legalization
# after hold repair stopped the stage (GRT-0232) on the crowding that the detailed route had left
global_route -start_incremental -allow_congestion
# slew and capacitance first: on routed wires the first pass had 7,986 pins over the slew limit, most of them
# on long scan and history read nets that placement had estimated short
repair_design -verbose
# bounded, since every changed net is routed again below
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_iterations 600 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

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
detailed_placement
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

# detailed route from the guides, every signal wire anew, then antennas as in the routing stage
# run pass7's stage routed only the changed nets among the old wires, and its first round had reached
# 3,098,295 violations at 70% with the process at 47 GB, the machine's whole memory, when it was stopped;
# the routing stage had taken the same design from 42,224 to 3 in seven rounds
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "eco: wires of $destroyed nets removed for the detailed route"
set route_options [list -output_drc $flow_dir/5_3_eco_drc.rpt -droute_end_iter 7 -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas -report_file $flow_dir/5_3_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas -iterations 5 -jumper_only
  detailed_route {*}$route_options
}

# reports
extract_routed_parasitics $flow_dir/5_3_eco.spef
report_timing_summary
report_design_area

write_stage 5_3_eco.odb
