# Second session of the functional ECO of the port gates (tools/eco_port_gate.tcl, which runs it): repair on
# the global route's parasitics, as the global-route stage does, for the two new nets that cross the die from
# the reset synchronizer to the port gates; 5_1_grt.odb is rewritten in place. The edits of the first session
# leave its parasitics in a state that the resizer refuses (EST-0104), hence a session of its own.

source flow/common.tcl
set_thread_count 8
load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]
set eco_ports {rx_ready tx0_valid tx1_valid tx2_valid tx3_valid tx4_valid tx5_valid tx6_valid tx7_valid}

proc port_report {label} {
  global eco_ports
  puts "eco_port_gate: port paths $label"
  set worst ""
  foreach port $eco_ports {
    report_checks -path_delay max -to [get_ports $port] -format end
    foreach path_end [find_timing_paths -path_delay max -to [get_ports $port]] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  utl::report "eco_port_gate: worst port slack $label [format %.2f $worst]"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

estimate_parasitics -global_routing
port_report "before repair"
report_checks -path_delay max -to [get_ports tx7_valid] -fields {cap slew fanout}

hold_clock_stages 1
global_route -start_incremental -allow_congestion
repair_design -slew_margin $grt_slew_margin_percent -cap_margin $grt_cap_margin_percent -verbose
detailed_placement -max_displacement {20 20}
global_route -end_incremental -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
port_report "after the slew repair"

global_route -start_incremental -allow_congestion
# buffers stay: a first try removed 15, among them the global-route stage's hold cells, and left tx6_ready to
# u_sched6.tx_last at -23.4 ps of hold
repair_timing -setup -setup_margin $grt_setup_margin_ps -max_iterations 200 -skip_buffer_removal -verbose
detailed_placement -max_displacement {20 20}
global_route -end_incremental -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
port_report "after the setup repair"

# hold cells for what is left short, as the global-route stage places them (flow/hold_cells.tcl), with each
# round's cells legalized and routed inside an incremental global route
source flow/hold_cells.tcl
proc hold_cells_reroute {} {
  detailed_placement -max_displacement {150 150}
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
}
global_route -start_incremental -allow_congestion
utl::report "eco_port_gate: [insert_hold_cells HB1xp67_ASAP7_75t_R 5 50 3 hold_cells_reroute] hold cells inserted"
global_route -end_incremental -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing
hold_clock_stages 0
port_report "after the hold cells"
report_checks -path_delay max -to [get_ports tx7_valid] -fields {cap slew fanout}
check_placement -verbose
write_stage 5_1_grt.odb
