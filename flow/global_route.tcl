source flow/common.tcl
set_thread_count 8
load_stage 4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# layer capacity
# a quarter of every routing layer is held back, as the kit's own flow does; with a tenth the first pass
# showed 253 overflowed edges here and then 65,894 violations after the first detailed-route round
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the tree's root nets carry a double-spacing rule, and the router gave it up net by net, restarting its
# rip-up rounds each time, so the rule comes off every net before routing
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
pin_access
# a few hundred overflowed edges are left to the detailed router; after the tree, five rip-up rounds left 256,
# and 30 rounds of the default 50 had not cleared them after 40 minutes
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $flow_dir/5_1_grt_congestion.rpt -verbose

# timing is repaired after detailed routing, on extracted parasitics: global-route parasitics put setup at
# -290 ps with 2,327 endpoints failing where the placement estimate after the tree gave -14 ps, and repair
# on them had not converged after 750 rounds

# antennas
# the kit's LEF carries no antenna rules and no diode cell, so repair can only move wires to upper layers
check_antennas -report_file $flow_dir/5_1_grt_antennas.rpt
repair_antennas -iterations 5 -ratio_margin 30 -jumper_only
check_antennas -report_file $flow_dir/5_1_grt_antennas.rpt

# reports
# after antenna repair the estimator finds no global routes (EST-0005), so these use placement parasitics
estimate_parasitics -placement
check_constraints 5_1_grt_check_setup.rpt
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage 5_1_grt.odb
