source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $flow_dir/1_synth.v
link_design $design_top
read_constraints

source flow/scan_replace.tcl

# core size
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [to_um [[$lib findSite $site] getWidth]]
    set row_height [to_um [[$lib findSite $site] getHeight]]
  }
}
# the outline was fixed at RTL freeze from that synthesis, so later RTL changes move the utilization, not the die
lassign $outline_areas_um2 frozen_cell_area frozen_macro_area
set core_target [expr {($frozen_cell_area + $frozen_macro_area) / $core_utilization}]

# the die keeps the aspect ratio, so the core is solved with the margin on both sides
set margin $core_margin
set a $die_aspect_ratio
set b [expr {2.0 * $margin * ($a - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_target)) / (2.0 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
utl::report [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_parasitics

# macro plan
# rows from the south: south histories and coefficients, the video band at mid-height, north histories,
# the fifo and the packet buffer; columns from the west: fifo and coefficients, input and register logic,
# two history columns, the mac channel, two history columns, assembler, packet buffer
set core [$block getCoreArea]
set x0 [to_um [$core xMin]]
set y0 [to_um [$core yMin]]
set x1 [to_um [$core xMax]]
set y1 [to_um [$core yMax]]
set core_width [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]

proc macro_inst {pattern} {
  set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
  set found [lsearch -all -inline -glob $macros $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# pins that take a hold buffer: every signal and clock input
proc input_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

# width beside the pin edge that holds the macro's hold buffers at the given fill
proc hold_zone {inst} {
  global hold_buffers_per_pin hold_buffer_cell hold_buffer_fill
  set buffer [[ord::get_db] findMaster $hold_buffer_cell]
  set buffer_area [expr {[to_um [$buffer getWidth]] * [to_um [$buffer getHeight]]}]
  lassign [master_size $inst] width height
  return [expr {$hold_buffers_per_pin * [input_pins $inst] * $buffer_area / ($height * $hold_buffer_fill)}]
}

set fifo [macro_inst u_fifo.*]
set coef [macro_inst u_coef.*]
set packet_buffer [macro_inst u_pktbuf.*]
set histories {}
for {set sink 0} {$sink < 8} {incr sink} {
  lappend histories [macro_inst u_hist$sink.*]
}
lassign [master_size [lindex $histories 0]] history_width history_height
lassign [master_size $fifo] fifo_width fifo_height
lassign [master_size $coef] coef_width coef_height
lassign [master_size $packet_buffer] packet_width packet_height

set band_height [expr {$video_band_fraction * $core_height}]
set band_bottom [expr {$y0 + ($core_height - $band_height) / 2.0}]
set band_top [expr {$band_bottom + $band_height}]
# the macro rows stand against the core's north and south edges, so that no logic lies beyond them: with
# strips of logic outside the rows, the placer put the assembler north of the north row and the mac array south
# of the south row, and every sample and history word that joined them to the band crossed a row over M5 and
# M7, which overflowed global route along the north row's lower edge
proc top_row {height} {
  global y0 y1 row_height
  return [expr {$y0 + floor(($y1 - $height - $y0) / $row_height) * $row_height}]
}
set north_row [top_row $history_height]
set south_row $y0

set mac_channel [expr {max($row_min_segment_um + 2.0 * $macro_halo_um, $mac_channel_fraction * $core_width)}]
set centre_width [expr {4.0 * $history_width + 2.0 * $escape_channel_um + $mac_channel}]
set side_logic [expr {($core_width - max($fifo_width, $coef_width) - $packet_width - $centre_width) / 2.0}]
set side_needed [expr {$row_min_segment_um + 2.0 * $macro_halo_um}]
if {$side_logic < $side_needed} {
  error [format "floorplan: %.1f um of logic beside the history columns, %.1f um needed" $side_logic $side_needed]
}
set column_x [list [expr {$x0 + max($fifo_width, $coef_width) + $side_logic}]]
lappend column_x [expr {[lindex $column_x 0] + $history_width + $escape_channel_um}]
lappend column_x [expr {[lindex $column_x 1] + $history_width + $mac_channel}]
lappend column_x [expr {[lindex $column_x 2] + $history_width + $escape_channel_um}]

# every macro faces its pins (the left edge of the master) toward the logic that uses them, and its read-data
# pins, which fill the lower part of that edge in R0, toward the band: the south row is mirrored about x (MX,
# or R180 where the pins face east), since with R0 and MY its read pins stood at the end away from the band
set plan {}
for {set sink 0} {$sink < 8} {incr sink} {
  set column [expr {$sink % 4}]
  set north [expr {$sink < 4}]
  set y [expr {$north ? $north_row : $south_row}]
  set orientation [lindex [expr {$north ? {MY MY R0 R0} : {R180 R180 MX MX}}] $column]
  lappend plan [lindex $histories $sink] [lindex $column_x $column] $y $orientation
}
lappend plan $fifo $x0 [top_row $fifo_height] MY
lappend plan $coef $x0 $y0 R180
# the packet buffer stands in the north-east corner against the core's upper edge: its 256 read-data pins fill
# the lowest 12.3 um of its west edge, and in the north row they met the band's edge, where the second pass's
# detailed route left 936 of its 1,278 violations; a trial there took global-route overflow from 9,441 to 5,622
lappend plan $packet_buffer [expr {$x1 - $packet_width}] [top_row $packet_height] R0

foreach {inst x y orientation} $plan {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [um $macro_halo_um]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# macro legality
set failures 0
set core [$block getCoreArea]
set macros [lmap {inst x y orientation} $plan {set inst}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    utl::warn FLW 1 "floorplan: [$inst getName] is placed [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 2 "floorplan: [$inst getName] leaves the core"
    incr failures
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      utl::warn FLW 3 "floorplan: [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}
if {$failures} {
  error "floorplan: $failures illegal macro placements"
}

# hold buffer zones and escape channels
# a soft blockage keeps global placement out, while legalization may still put repair buffers there, so the hold
# buffers of each macro's inputs find room beside its pins (the right edge of an MY macro, the left of an R0 one)
# zones reach past the halo by a row, so that they hold every row segment that the halo cuts short
set zone_reach [expr {$macro_halo_um + $row_height}]
set zones {}
foreach {inst x y orientation} $plan {
  set box [$inst getBBox]
  set zone [expr {max([hold_zone $inst], 2.0 * $macro_halo_um)}]
  if {[$inst getOrient] in {MY R180}} {
    set left [expr {[to_um [$box xMax]] + $macro_halo_um}]
    set right [expr {$left + $zone}]
  } else {
    set right [expr {[to_um [$box xMin]] - $macro_halo_um}]
    set left [expr {$right - $zone}]
  }
  lappend zones [list $left [expr {[to_um [$box yMin]] - $zone_reach}] $right [expr {[to_um [$box yMax]] + $zone_reach}]]
}
foreach row {0 4} {
  foreach {outer inner} {0 1 3 2} {
    set outer_box [[lindex $histories [expr {$row + $outer}]] getBBox]
    set inner_box [[lindex $histories [expr {$row + $inner}]] getBBox]
    set left [to_um [expr {min([$outer_box xMax], [$inner_box xMax])}]]
    set right [to_um [expr {max([$outer_box xMin], [$inner_box xMin])}]]
    lappend zones [list $left [expr {[to_um [$outer_box yMin]] - $zone_reach}] $right [expr {[to_um [$outer_box yMax]] + $zone_reach}]]
  }
}
foreach zone $zones {
  create_blockage -region $zone -soft
}

# rows and taps
# rows shorter than the tap reach are removed unless they lie in a blocked zone, where only repair buffers go
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[to_um [expr {[$box xMax] - [$box xMin]}]] >= $row_min_segment_um} {
    continue
  }
  set centre_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set blocked 0
  foreach zone $zones {
    lassign $zone left bottom right top
    if {$centre_x > $left && $centre_x < $right && $centre_y > $bottom && $centre_y < $top} {
      set blocked 1
    }
  }
  if {!$blocked} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::report "floorplan: $removed short row segments removed"
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# pins
set die [$block getDieArea]
set inset [expr {$pin_length_um / 2.0}]
set tech [[ord::get_db] getTech]
set listed {}
foreach group [read_pin_order $pin_order_file] {
  lassign $group edge from to ports
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $from * ([$die yMax] - [$die yMin])}]
    set high [expr {[$die yMin] + $to * ([$die yMax] - [$die yMin])}]
    set size [list $pin_length_um $pin_width_um]
  } else {
    set layer $pin_layer_vertical
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $from * ([$die xMax] - [$die xMin])}]
    set high [expr {[$die xMin] + $to * ([$die xMax] - [$die xMin])}]
    set size [list $pin_width_um $pin_length_um]
  }
  set usable [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
  set count [llength $ports]
  if {[llength $usable] < $pin_pitch_tracks * $count} {
    error "pins: $count ports on $edge between $from and $to, but only [llength $usable] $layer tracks"
  }
  set step [expr {double([llength $usable]) / $count}]
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: $pin_order_file names $port, which the netlist lacks"
    }
    if {$port in $listed} {
      error "pins: $pin_order_file names $port twice"
    }
    lappend listed $port
    set track [to_um [lindex $usable [expr {int(($index + 0.5) * $step)}]]]
    switch $edge {
      west { set location [list [expr {[to_um [$die xMin]] + $inset}] $track] }
      east { set location [list [expr {[to_um [$die xMax]] - $inset}] $track] }
      south { set location [list $track [expr {[to_um [$die yMin]] + $inset}]] }
      north { set location [list $track [expr {[to_um [$die yMax]] - $inset}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    error "pins: [$bterm getName] is missing from $pin_order_file"
  }
}

report_design_area
write_stage 2_1_floorplan.odb
