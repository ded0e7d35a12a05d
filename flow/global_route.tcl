source flow/common.tcl
set_thread_count 8
load_stage 4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# layer capacity
# a quarter of every routing layer is held back, as the kit's own flow does, but for the upper vertical
# layers; with a tenth everywhere the first pass showed 253 overflowed edges here and then 65,894 violations
# after the first detailed-route round; with a quarter everywhere, the main line at fb85979 ended with 158
# overflowed edges, all but three of them vertical and in the band's east half (x 140 to 200 um, y 80 to
# 100 um), where the assembler's lanes cross the band, while M5 and M7 carried 58% and 39% of their tracks
# against 68% on M3; holding back 0.15 of M5 and M7 ended that global route with none (runs/global_route.rst)
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.25 M7 0.15}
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

# repair on global-route parasitics
# the placement estimate misses the detours that congestion forces: on the tree database of run pass5, global
# route put 4,458 pins over the slew limit and setup at -170 ps (SDFHx1 outputs at 700 ps of slew on 44 fF
# nets estimated at 13 fF), where the placement estimate gave -5.6 ps and no slew miss, and the routed
# extraction of run pass4 agreed with the global route; slew, capacitance and fanout first, then setup and
# hold, each followed by legalization and an incremental route of the nets that changed; legalization may move
# a buffer up to 150 um, since repair puts some on the wire over a macro
set legal_reach_um {150 150}
proc reroute_changed {} {
  global legal_reach_um
  global_route -start_incremental -allow_congestion
  detailed_placement -max_displacement $legal_reach_um
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
puts "global_route: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
# with margins for the routed wires: on run pass7, whose repair here had none, the routed wires put 3,243 pins
# over the slew limit at SS, 2,068 of them within 16% of it (mostly x1 flop outputs and the scan inputs that
# they drive)
hold_clock_stages 1
repair_design -slew_margin $grt_slew_margin_percent -cap_margin $grt_cap_margin_percent -verbose
reroute_changed
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns $repair_tns_percent -max_iterations $grt_repair_iterations -verbose
# hold repair is given a cap of 300 moves: on run pass16 it ran 2,800 iterations, over 2,700 of them at one endpoint
# (u_sched6.tx_last at +0.47 ps against the 20 ps margin) without a change, and kept 2 buffers; the cap does not
# bound that loop, though (run pass17's log shows it past 800 iterations), and the cause is not known; the hold
# cells below and the ECO stage take what is left
repair_timing -hold -hold_margin $grt_hold_margin_ps -max_iterations 300 -verbose
reroute_changed
# slew once more: in run pass7, 509 pins were over the slew limit after setup and hold repair and their
# reroutes, on scan nets driven by x1 flops across 57 to 75 um, where the first round had left none
repair_design -slew_margin $grt_slew_margin_percent -cap_margin $grt_cap_margin_percent -verbose
reroute_changed
# the endpoints that the repairs leave short get delay cells of their own (flow/hold_cells.tcl), after the last
# slew repair, whose buffers undo some of the hold repair (commit 11a03a8, with this step before it, left hold at
# -12.38 ps here); tried on run pass9's global-route database with placement parasitics, four HB1xp67 in two
# rounds took its three short endpoints (tx_last at -14.1 ps) to +0.5 ps or better, tx_last to +8.2 ps with
# its setup slack unchanged; the margin allows for the routed wires
source flow/hold_cells.tcl
set hold_cell HB1xp67_ASAP7_75t_R
set hold_cell_margin_ps 5
set hold_cell_setup_room_ps 50
set hold_cell_rounds 3
utl::report "global_route: [insert_hold_cells $hold_cell $hold_cell_margin_ps $hold_cell_setup_room_ps $hold_cell_rounds reroute_changed] hold cells inserted"
hold_clock_stages 0
check_placement -verbose
puts "global_route: timing after repair"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
