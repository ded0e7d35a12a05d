source flow/common.tcl
set_thread_count 10
load_stage 5_2_route.odb
extract_routed_parasitics $flow_dir/5_2_route.spef
