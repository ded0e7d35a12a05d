source flow/settings.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# outline, video band and blockages
set core [$block getCoreArea]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um $core]"
set band_height [expr {$video_band_fraction * [$core dy]}]
set band_bottom [expr {[$core yMin] + ([$core dy] - $band_height) / 2.0}]
puts $out "band [um [$core xMin]] [um $band_bottom] [um [$core xMax]] [um [expr {$band_bottom + $band_height}]]"
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_um [$blockage getBBox]]"
}

# instances by id, without fill and taps
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER - CORE_WELLTAP { continue }
    BLOCK { set kind macro }
    default { set kind cell }
  }
  puts $out "$kind [$inst getId] [box_um [$inst getBBox]] [string map {\\ ""} [$inst getName]] [$master getName]"
}

# signal connectivity, driver first
# nets with many loads (resets, scan enable, configuration) would give every gate they reach the same unit,
# and a scan input joins flops of two units where the chain crosses between them, so both are left out
set fanout_limit 16
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getId]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads [[$iterm getInst] getId]
    }
  }
  if {$driver ne "-" && [llength $loads] > 0 && [llength $loads] <= $fanout_limit} {
    puts $out "net $driver $loads"
  }
}

# routed segments on one layer, M6 by default, where the long horizontal buses run
set wire_layer [expr {[info exists ::env(LAYOUT_LAYER)] ? $::env(LAYOUT_LAYER) : "M6"}]
puts $out "layer $wire_layer"
set wire_count 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $wire_layer} {
        puts $out "wire [box_um $shape]"
        incr wire_count
      }
    }
  }
}
puts "layout boxes: $wire_count segments on $wire_layer"

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [box_um $box]"
    }
  }
}
close $out
