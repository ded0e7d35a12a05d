source flow/common.tcl
set_thread_count 8
load_stage 4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# layer capacity
# M1 holds the cell pins and the rails, so it serves mostly for pin access; the vertical layers keep the most,
# since the read buses of the packet buffer and the histories cross the video band north to south
set layer_adjustments {M1 0.5 M2 0.15 M3 0.1 M4 0.15 M5 0.1 M6 0.15 M7 0.1}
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

# repair with routed parasitics
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_1_grt_congestion_timing.rpt
check_placement -verbose

# antennas
# the kit's LEF carries no antenna rules and no diode cell, so repair can only move wires to upper layers
check_antennas -report_file $flow_dir/5_1_grt_antennas.rpt
repair_antennas -iterations 5 -ratio_margin 30 -jumper_only
check_antennas -report_file $flow_dir/5_1_grt_antennas.rpt

# reports
estimate_parasitics -global_routing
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
