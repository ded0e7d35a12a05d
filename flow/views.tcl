source flow/common.tcl

# hand-off views of one corner, in a session of their own, since a session with both corners gives the fast
# model the slow clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
read_db $flow_dir/6_final.odb
foreach vt $vt_flavours {
  foreach lib [flavour_libs $vt $tag] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set_layer_parasitics
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $sdc_file
read_spef $flow_dir/6_final.spef

# the neighbour's driver belongs to the neighbour's model, so the inputs take an ideal edge here
set_input_transition 0 [all_inputs]

write_timing_model -library_name devonport_aud_$corner $flow_dir/views/devonport_aud_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/views/devonport_aud.lef
  write_sdc -no_timestamp $flow_dir/views/devonport_aud.sdc
}
