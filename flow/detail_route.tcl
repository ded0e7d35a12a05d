source flow/common.tcl
set_thread_count 12
load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_constraints

# detailed route
# twelve rounds at most, since the router stops once none is left: run pass7 went from 42,224 violations after
# the first round to 3 after the eighth, its last
set route_options [list -output_drc $flow_dir/5_2_route_drc.rpt -droute_end_iter 11 -verbose 1]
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
