read_db $::env(POWER_DB)
foreach vt $vt_flavours {
  foreach lib [flavour_libs $vt TT] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
