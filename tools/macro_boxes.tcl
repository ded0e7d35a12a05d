read_db $::env(LAYOUT_DB)
set out [open $::env(MACRO_BOXES) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] [$inst getOrient]]
  }
}
close $out
