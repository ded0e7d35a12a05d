source flow/common.tcl

# one line for each failure; items of a group print only when they fail, and the group then sums them up
set failures 0
set checks 0
proc result {ok what {item 0}} {
  global failures checks
  incr checks
  if {!$ok} {
    puts "FAIL $what"
    incr failures
  } elseif {!$item} {
    puts "pass $what"
  }
}
proc group_result {start what} {
  global failures
  if {$failures == $start} {
    puts "pass $what"
  }
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.01
  return [expr {$ix0 >= $ox0 - $slack && $iy0 >= $oy0 - $slack && $ix1 <= $ox1 + $slack && $iy1 <= $oy1 + $slack}]
}

# utilization at floorplan
set floorplan_db [odb::read_db [odb::dbDatabase_create] $::env(FLOORPLAN_DB)]
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set placed_area 0.0
set tap_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$placed_area / $core_area}]
result [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "utilization at floorplan %.1f%% (cells and macros, %.1f%% with taps), target %.0f%% within %.0f point" \
    [expr {100 * $utilization}] [expr {100 * ($placed_area + $tap_area) / $core_area}] \
    [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]

# placed database
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core x0 y0 x1 y1
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($aspect - $die_aspect_ratio) <= 0.01 * $die_aspect_ratio}] \
  [format "die %.2f x %.2f um, %.3f times as wide as tall" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 11}] "[llength $macros] macros, 11 planned"
set centre_x [expr {($x0 + $x1) / 2.0}]
set group_start $failures
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  result [expr {[$inst getOrient] in $macro_orientations}] "macro $name orientation [$inst getOrient]" 1
  result [$inst isFixed] "macro $name placement [$inst getPlacementStatus]" 1
  result [covers $core $box] "macro $name inside the core" 1
  lassign $box mx0 my0 mx1 my1
  set pin_east [expr {[$inst getOrient] in {MY R180}}]
  result [expr {$pin_east ? $mx1 <= $centre_x : $mx0 >= $centre_x}] \
    "macro $name pins face [expr {$pin_east ? "east" : "west"}], toward the centre of the core" 1
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 "macro $name has a halo" 1
  } else {
    set widths [list [to_um [$halo xMin]] [to_um [$halo yMin]] [to_um [$halo xMax]] [to_um [$halo yMax]]]
    result [expr {[tcl::mathfunc::min {*}$widths] >= $macro_halo_um - 0.001}] "macro $name halo $widths um" 1
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    result [expr {![overlaps $box [box_um [$other getBBox]]]}] "macro $name clear of [$other getName]" 1
  }
}
group_result $group_start "macros fixed in R0, MY, MX or R180 inside the core, pins toward the centre, halos of $macro_halo_um um, no overlap"

# video band and history rows
set band_height [expr {$video_band_fraction * ($y1 - $y0)}]
set band [list $x0 [expr {$y0 + ($y1 - $y0 - $band_height) / 2.0}] $x1 [expr {$y0 + ($y1 - $y0 + $band_height) / 2.0}]]
set in_band [lmap inst $macros {expr {[overlaps $band [box_um [$inst getBBox]]] ? [$inst getName] : [continue]}}]
result [expr {[llength $in_band] == 0}] [format "video band %.1f to %.1f um free of macros %s" [lindex $band 1] [lindex $band 3] $in_band]
set histories {}
for {set sink 0} {$sink < 8} {incr sink} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "u_hist$sink.*"]
  lappend histories [box_um [[$block findInst [lindex $found 0]] getBBox]]
}
set north [lmap box [lrange $histories 0 3] {expr {[lindex $box 1] >= [lindex $band 3]}}]
set south [lmap box [lrange $histories 4 7] {expr {[lindex $box 3] <= [lindex $band 1]}}]
result [expr {[lsearch $north 0] < 0 && [lsearch $south 0] < 0}] "histories 0 to 3 north of the band, 4 to 7 south of it"
foreach row {0 4} {
  set channel [expr {[lindex $histories [expr {$row + 2}] 0] - [lindex $histories [expr {$row + 1}] 2]}]
  result [expr {$channel >= $row_min_segment_um + 2.0 * $macro_halo_um}] [format "mac channel beside u_hist%d %.1f um" [expr {$row + 1}] $channel]
  foreach {outer inner} {0 1 2 3} {
    set gap [expr {[lindex $histories [expr {$row + $inner}] 0] - [lindex $histories [expr {$row + $outer}] 2]}]
    result [expr {$gap >= $escape_channel_um - 0.01}] \
      [format "escape channel between u_hist%d and u_hist%d %.2f um, at least %.1f" [expr {$row + $outer}] [expr {$row + $inner}] $gap $escape_channel_um]
  }
}

# keep-outs
# beside its pins each macro needs a blocked zone wide enough for its hold buffers
set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [box_um [$blockage getBBox]] : [continue]}}]
set buffer [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {[to_um [$buffer getWidth]] * [to_um [$buffer getHeight]]}]
set group_start $failures
foreach inst $macros {
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  set inputs [llength [lmap mterm [[$inst getMaster] getMTerms] {expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}}]]
  set zone [expr {$hold_buffers_per_pin * $inputs * $buffer_area / (($my1 - $my0) * $hold_buffer_fill)}]
  if {[$inst getOrient] in {MY R180}} {
    set beside [list [expr {$mx1 + $macro_halo_um}] $my0 [expr {$mx1 + $macro_halo_um + $zone}] $my1]
  } else {
    set beside [list [expr {$mx0 - $macro_halo_um - $zone}] $my0 [expr {$mx0 - $macro_halo_um}] $my1]
  }
  set covered [llength [lmap box $blockages {expr {[covers $box $beside] ? 1 : [continue]}}]]
  result [expr {$covered > 0}] [format "macro %s has a blocked zone of %.1f um beside its pins for %d hold buffers" \
    [$inst getName] $zone [expr {$hold_buffers_per_pin * $inputs}]] 1
}
group_result $group_start "every macro has a blocked zone beside its pins for $hold_buffers_per_pin hold buffers an input"

# rows beside macros
set short {}
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  lassign $box rx0 ry0 rx1 ry1
  if {$rx1 - $rx0 >= $row_min_segment_um} {
    continue
  }
  set blocked [llength [lmap zone $blockages {expr {[covers $zone $box] ? 1 : [continue]}}]]
  if {!$blocked} {
    lappend short [format "%.1f,%.1f" $rx0 $ry0]
  }
}
result [expr {[llength $short] == 0}] "row segments under $row_min_segment_um um are blocked ([llength $short] open: [lrange $short 0 4])"

# taps
# each cell needs a tap within reach on both of its wells, which it shares with the rows above and below
set taps {}
set row_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} {
    continue
  }
  lassign [box_um [$inst getBBox]] tx0 ty0 tx1 ty1
  set row_height [expr {$ty1 - $ty0}]
  dict lappend taps [expr {round($ty0 / $row_height)}] [expr {($tx0 + $tx1) / 2.0}]
}
dict for {row xs} $taps {
  dict set taps $row [lsort -real $xs]
}
proc nearest {sorted x} {
  set low 0
  set high [expr {[llength $sorted] - 1}]
  if {$high < 0} {
    return 1e9
  }
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $sorted $middle] < $x} { set low $middle } else { set high $middle }
  }
  return [expr {min(abs([lindex $sorted $low] - $x), abs([lindex $sorted $high] - $x))}]
}
set far 0
set far_cells {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell || ![$inst isPlaced]} {
    continue
  }
  incr cells
  lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
  set row [expr {round($cy0 / $row_height)}]
  set x [expr {($cx0 + $cx1) / 2.0}]
  foreach neighbour [list [expr {$row - 1}] [expr {$row + 1}]] {
    set reach 1e9
    foreach tap_row [list $row $neighbour] {
      if {[dict exists $taps $tap_row]} {
        set reach [expr {min($reach, [nearest [dict get $taps $tap_row] $x])}]
      }
    }
    if {$reach > $tap_reach_um} {
      incr far
      if {$far <= 5} {
        lappend far_cells [format "%s at %.1f,%.1f" [plain_name $inst] $x $cy0]
      }
      break
    }
  }
}
result [expr {$far == 0}] "$far of $cells cells more than $tap_reach_um um from a tap on one of their wells $far_cells"

# video pipe
# stage 1 beside vid_in, stage 3 beside vid_out, stage 2 in the band west of the mac channel
set mac_channel [list [lindex $histories 1 2] [lindex $histories 2 0]]
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_video\.stage(\d)_q\[} [plain_name $inst] -> stage]} {
    lassign [box_um [$inst getBBox]] vx0 vy0 vx1 vy1
    dict lappend stages $stage [list $vx0 $vy0 $vx1 $vy1]
  }
}
# legalization may move a flop off a tap by a row or two, past the edge of the band
set video_reach 10.0
set legal_band [list $x0 [expr {[lindex $band 1] - 2 * $row_height}] $x1 [expr {[lindex $band 3] + 2 * $row_height}]]
foreach stage {1 2 3} {
  set boxes [expr {[dict exists $stages $stage] ? [dict get $stages $stage] : {}}]
  set outside [llength [lmap box $boxes {expr {[covers $legal_band $box] ? [continue] : 1}}]]
  switch $stage {
    1 { set misplaced [llength [lmap box $boxes {expr {[lindex $box 0] - $x0 <= $video_reach ? [continue] : 1}}]] }
    2 { set misplaced [llength [lmap box $boxes {expr {[lindex $box 2] <= [lindex $mac_channel 0] || [lindex $box 0] >= [lindex $mac_channel 1] ? [continue] : 1}}]] }
    3 { set misplaced [llength [lmap box $boxes {expr {$x1 - [lindex $box 2] <= $video_reach ? [continue] : 1}}]] }
  }
  result [expr {[llength $boxes] == 208 && $outside == 0 && $misplaced == 0}] \
    "video stage $stage: [llength $boxes] of 208 flops, $outside outside the band, $misplaced away from their place"
}

# pins
set rules_failed {}
set placed_failed {}
set listed {}
foreach group [read_pin_order $::env(PIN_ORDER)] {
  lassign $group edge from to ports
  foreach port $ports {
    lappend listed $port
    set expected ""
    foreach {pattern side} $pin_edges {
      if {$expected eq "" && [string match $pattern $port]} {
        set expected $side
      }
    }
    set east_half 1
    foreach pattern $pin_east_half {
      if {[string match $pattern $port] && $from < 0.5} {
        set east_half 0
      }
    }
    if {$expected ne $edge || !$east_half} {
      lappend rules_failed "$port $edge"
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend placed_failed "$port unplaced"
      continue
    }
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
    set actual [expr {$px0 <= $die_x0 + 0.001 ? "west" : $px1 >= $die_x1 - 0.001 ? "east" : $py0 <= $die_y0 + 0.001 ? "south" : $py1 >= $die_y1 - 0.001 ? "north" : "inside"}]
    if {$actual ne $edge} {
      lappend placed_failed "$port $actual"
    }
  }
}
foreach entry $rules_failed {
  result 0 "pin [lindex $entry 0] listed on the [lindex $entry 1] edge, which its interface does not use"
}
foreach entry $placed_failed {
  result 0 "pin [lindex $entry 0] lies on the [lindex $entry 1] edge, not where $::env(PIN_ORDER) puts it"
}
set missing [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $listed ? [continue] : [$bterm getName]}}]
result [expr {[llength $rules_failed] == 0 && [llength $placed_failed] == 0}] "[llength $listed] pins on the edges that $::env(PIN_ORDER) gives"
result [expr {[llength $missing] == 0}] "every port in the pin order ([llength $missing] missing: [lrange $missing 0 4])"

# routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
# signals stay within M1 to M7: the router starts at M2, since M1 holds the cells' pins and the rails, and
# reaches the pins from there
result [expr {[lindex $signal_layers 0] in {M1 M2} && [lindex $signal_layers 1] eq "M7"}] "signal routing layers [join $signal_layers -] within M1-M7, up to M7"
result [expr {[[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel] <= $top_level}] "clock routing layers [join $clock_layers -]"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && ($level > $top_level || $level < 1)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "signal pins within M1-[lindex $signal_layers 1] ([llength $high_pins] outside)"

# scan chains
# a chain runs from scan_in through buffers and scan inputs to scan_out
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc through_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $::port_buffer_cell} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return "NULL"
}
set stitched 0
set chain_lengths {}
set chain_failures {}
set scanned {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set flop [scan_load $net]
    if {$flop eq ""} {
      if {$net eq $out || [through_buffer $net] eq $out} {
        break
      }
      set net [through_buffer $net]
      continue
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0 || $net eq "NULL"} {
    continue
  }
  incr stitched
  lappend chain_lengths [llength $flops]
  set roots [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
  set expected [expr {$chain < $scan_chain_count - 1 ? "clk" : "reg_clk"}]
  if {$roots ne $expected} {
    lappend chain_failures "chain $chain clocked by $roots, not $expected"
  }
  foreach flop $flops {
    dict set scanned [$flop getName] 1
  }
  foreach pattern $scan_synchronizer_stages {
    if {[string match $pattern [plain_name [lindex $flops end]]]} {
      lappend chain_failures "chain $chain ends on synchronizer stage [plain_name [lindex $flops end]]"
    }
  }
}
set flops [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? 1 : [continue]}}]]
result [expr {$stitched == $scan_chain_count}] "$stitched scan chains stitched from scan_in to scan_out, $scan_chain_count planned"
if {$stitched == $scan_chain_count} {
  result [expr {[dict size $scanned] == $flops}] "[dict size $scanned] of $flops scan flops on a chain"
  set clk_lengths [lrange $chain_lengths 0 end-1]
  result [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}] "clk chains balanced ($clk_lengths)"
  foreach failure $chain_failures {
    result 0 $failure
  }
}

foreach pattern $scan_unscanned {
  set matched [lmap inst [$block getInsts] {expr {[string match $pattern [plain_name $inst]] ? $inst : [continue]}}]
  set scanned_stages [llength [lmap inst $matched {expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? 1 : [continue]}}]]
  result [expr {[llength $matched] > 0 && $scanned_stages == 0}] "[llength $matched] flops named $pattern, $scanned_stages of them scanned"
}

puts "floorplan check: $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
