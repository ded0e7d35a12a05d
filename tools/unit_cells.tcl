read_db $::env(LAYOUT_DB)
set out [open $::env(UNIT_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]] || [string match FILL* [$master getName]]} {
    continue
  }
  set location [$inst getLocation]
  puts $out "[lindex [split [$inst getName] .] 0] [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]"
}
close $out
