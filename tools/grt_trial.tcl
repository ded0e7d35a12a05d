# global route of a tree database outside the flow, for judging layer adjustments and repair on global-route
# parasitics: TRIAL_DB (a 4_cts.odb), TRIAL_OUT (folder), TRIAL_ADJUSTMENTS (layer and fraction pairs),
# TRIAL_REPAIR (1 repairs as the global-route stage does); run from the repository's top:
#   TRIAL_DB=... TRIAL_OUT=... TRIAL_ADJUSTMENTS="M2 0.25 ..." openroad -no_init -exit tools/grt_trial.tcl
source flow/common.tcl
set_thread_count 6
read_db $::env(TRIAL_DB)
read_timing_views
set_layer_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]
set out $::env(TRIAL_OUT)
file mkdir $out
foreach {layer adjustment} $::env(TRIAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
proc stamp {what} {
  puts "trial: $what at [clock format [clock seconds] -format %T]"
}
estimate_parasitics -placement -spef_file $out/placement.spef
stamp "placement estimate"
report_worst_slack -max
report_worst_slack -min
report_tns
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing -spef_file $out/global_route.spef
stamp "global-route estimate"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -corner slow > $out/electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
if {[info exists ::env(TRIAL_REPAIR)] && $::env(TRIAL_REPAIR)} {
  proc reroute_changed {} {
    global_route -start_incremental -allow_congestion
    detailed_placement -max_displacement {150 150}
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
  }
  stamp "repair_design"
  repair_design -verbose
  reroute_changed
  stamp "setup repair"
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -max_iterations 600 -verbose
  stamp "hold repair"
  repair_timing -hold -hold_margin $hold_margin_ps -verbose
  reroute_changed
  stamp "repaired"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}
write_db $out/trial.odb
stamp "done"
