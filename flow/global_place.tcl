source flow/common.tcl
load_stage 2_2_pdn.odb
read_constraints
set block [ord::get_db_block]

# synthesis buffers go, repair puts back what timing needs
set_dont_use $dont_use_cells
remove_buffers

# port buffers
# buffer_ports passes over inputs held by case analysis, so those get one by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# tie cells
# synthesis leaves one tie cell of each kind, and on the second pass the tie-low net reached 152 pins across
# the die with 10.8 ns of slew at the slow corner; every load now gets a tie cell of its own beside it
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell port
  repair_tie_fanout */$cell/$port
}
foreach port $case_held_ports {
  set bterm [$block findBTerm $port]
  if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
    buffer_port $bterm
  }
}

# video pipe
# each stage stands in columns at its own place in the band, every bit in the row nearest its pin
set core [$block getCoreArea]
set band_height [expr {$video_band_fraction * ([$core yMax] - [$core yMin])}]
set band_bottom [expr {round([$core yMin] + ([$core yMax] - [$core yMin] - $band_height) / 2.0)}]
set band_top [expr {round($band_bottom + $band_height)}]

proc band_rows {bottom top left right} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [$box yMin] [$row getOrient]]
    }
  }
  return [lsort -unique -index 0 -integer $rows]
}

proc video_flops {stage} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_video\\.stage${stage}_q\\\[(\\d+)\\\]" $name -> bit]} {
      lappend flops [list $bit $inst]
    }
  }
  if {[llength $flops] == 0} {
    error "video: no flops of stage $stage"
  }
  return [lsort -integer -index 0 $flops]
}

set flop_width [[[lindex [video_flops 1] 0 1] getMaster] getWidth]
set column_pitch [expr {$flop_width + [um $video_stage_column_um]}]
set stage_width [expr {2 * $column_pitch}]

proc place_stage {stage port west_x} {
  global band_bottom band_top column_pitch stage_width
  set block [ord::get_db_block]
  set flops [video_flops $stage]
  set west_x [tap_free_x $band_bottom $band_top $west_x $stage_width]

  # the outer rows are kept free, since legalization moved edge flops up to three rows out of the band
  set margin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set rows [band_rows [expr {$band_bottom + $margin}] [expr {$band_top - $margin}] $west_x [expr {$west_x + $stage_width}]]
  set columns [expr {int(ceil(double([llength $flops]) / [llength $rows]))}]
  if {$columns > 2} {
    error "video: stage $stage needs $columns columns in [llength $rows] rows of the band"
  }
  set used {}
  foreach item $flops {
    lassign $item bit inst
    set pin [[lindex [[$block findBTerm "$port\[$bit\]"] getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach row $rows {
      set y [lindex $row 0]
      if {[dict exists $used $y] && [dict get $used $y] >= $columns} {
        continue
      }
      if {$best eq "" || abs($y - $pin_y) < abs([lindex $best 0] - $pin_y)} {
        set best $row
      }
    }
    lassign $best y orientation
    set column [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    dict set used $y [expr {$column + 1}]
    $inst setOrient $orientation
    $inst setLocation [expr {$west_x + $column * $column_pitch}] $y
    $inst setPlacementStatus FIRM
  }
}

# the columns move west, a site at a time, until no tap of the band stands between them, since legalization
# would push a flop that overlaps a tap out of its row and, at the band's edge, out of the band
proc tap_free_x {bottom top west_x width} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        lappend taps [list [$box xMin] [$box xMax]]
      }
    }
  }
  for {set x $west_x} {$x > $west_x - [um 20.0]} {set x [expr {$x - $site}]} {
    set clear 1
    foreach tap $taps {
      if {[lindex $tap 1] > $x && [lindex $tap 0] < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  error "video: no place clear of taps within 20 um west of [to_um $west_x] um"
}

# columns start on a site of the rows, clear of the taps at the row ends
proc on_site {x} {
  set block [ord::get_db_block]
  set origin [[$block getCoreArea] xMin]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  return [expr {$origin + (($x - $origin) / $site) * $site}]
}
set clearance [um $video_stage_column_um]
place_stage 1 vid_in [on_site [expr {[$core xMin] + $clearance}]]
set mac_west [[[lindex [lmap inst [$block getInsts] {expr {[string match u_hist1.* [$inst getName]] && [[$inst getMaster] isBlock] ? $inst : [continue]}}] 0] getBBox] xMax]
place_stage 2 vid_in [on_site [expr {$mac_west - [um $macro_halo_um] - $stage_width - $clearance}]]
place_stage 3 vid_out [on_site [expr {[$core xMax] - $stage_width - $clearance}]]

# global placement
global_placement -timing_driven -routability_driven -density $place_density
foreach stage {1 2 3} {
  foreach item [video_flops $stage] {
    [lindex $item 1] setPlacementStatus PLACED
  }
}

# scan chains
source flow/scan_stitch.tcl

# port net names
# a net named after a port that it does not reach would be merged with that port in a written netlist
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    error "ports: net [$named getName] is not the net of its port"
  }
}

# legal placement
detailed_placement
check_placement -verbose

# constraints
estimate_parasitics -placement
check_constraints 3_1_gpl_check_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_design_area

write_stage 3_1_gpl.odb
