source flow/common.tcl
set_thread_count 8
load_stage $::env(FINISH_FROM)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires
set fill_cells {}
foreach vt $vt_flavours {
  set tag [string map {VT ""} $vt]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
# a dirty layout still goes to the views and the GDS, so that sign-off judges it; the counts stand in the log
set antenna_violations [check_antennas -report_file $flow_dir/6_final_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::report "finish: $antenna_violations antenna violations, $unrouted signal nets without wires"

# final views
# the database and the DEF go out before extraction, which drops the router's patches
write_stage 6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/6_final.v

# extracted timing
extract_routed_parasitics $flow_dir/6_final.spef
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
