source flow/common.tcl
set_thread_count 8
load_stage 3_2_place.odb
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# first-level gates beside the clock port
# the input and engine gates stand at the root beside the always-on island, so that both branches start there
set root_gates {u_cg_input.u_icg u_cg_engine.u_icg}
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {[[$block getCoreArea] xMin] + [um 1.0]}]
set core_y [[$block getCoreArea] yMin]
set gate_y [expr {$core_y + (([$clock_pin yMin] - $core_y) / $row_height) * $row_height}]
foreach gate $root_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "cts: no clock gate named $gate"
  }
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  set gate_y [expr {$gate_y - $row_height}]
}

# clock gates
# every gate sits in the clock path, so each takes its low-threshold twin, which shortens the insertion delay
# that the gate enables lose against their launching registers
set gate_master [[ord::get_db] findMaster [string map {_R _L} $clock_gate_cell]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# macro clock pins
# the tree builder would put the memories on a macro tree of their own, clocked well ahead of their registers,
# so their clock pins are cut loose here and joined to the register tree once it stands
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isClocked]} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::report "cts: [llength $macro_clocks] macro clock pins held aside"

# tree
# low-threshold buffers keep the insertion delay and its spread across corners small; clusters of at most
# 20 um, since at 40 um a leaf of u_sched0 joined flops 60 um apart and its clock pins reached 145 ps of slew
# at the typical corner, where the specification allows 60
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load -repair_clock_nets

# leaf nets of the tree below a gate's net, through clock buffers only
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $current
    }
  }
  return $leaves
}

# each macro clock pin hangs on the leaf of its own gate's tree whose driver stands nearest
foreach item $macro_clocks {
  lassign $item iterm name
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach leaf [leaf_nets [$block findNet $name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $name for [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
  utl::report [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[lindex $best 0] getName] [to_um [lindex $best 1]]]
}

# constraints with the tree
# port delays now count from the registers' mean arrival, so the SDC is read again before any repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# branch balance
# the tree builder pads the ungated video branch and the input branch with delay chains to match the deep
# engine branch, and overshoots, which puts their port registers late against the mean; each chain loses the
# buffers that its branch stands above the mean
# the instances from a register's clock pin up to the port, and the port
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list $path ""]
    }
    set upper [$driver getInst]
    lappend path $upper
    set input [expr {[string match ICG* [[$upper getMaster] getName]] ? "CLK" : "A"}]
    set net [[$upper findITerm $input] getNet]
  }
  return [list $path [[lindex [$net getBTerms] 0] getName]]
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set branches {}
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [clock_path $inst] path port
  if {$port ne "clk"} {
    continue
  }
  set gates [lmap upper $path {expr {[string match ICG* [[$upper getMaster] getName]] ? [$upper getName] : [continue]}}]
  if {[llength $gates]} {
    set branch [lindex $gates end]
  } elseif {[string match u_video.* [$inst getName]]} {
    set branch video
  } else {
    set branch island
  }
  set arrival [pin_arrival [plain_name $inst]/CLK]
  dict lappend arrivals $branch $arrival
  set chain [lmap upper $path {expr {[string match delaybuf_* [$upper getName]] ? [$upper getName] : [continue]}}]
  if {![dict exists $branches $branch]} {
    dict set branches $branch $chain
  } else {
    dict set branches $branch [lmap name [dict get $branches $branch] {expr {$name in $chain ? $name : [continue]}}]
  }
}
set every [concat {*}[dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
foreach branch [list video [lindex $root_gates 0]] {
  set values [dict get $arrivals $branch]
  set excess [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  set chain [dict get $branches $branch]
  if {[llength $chain] == 0 || $excess <= 0} {
    continue
  }
  set step [expr {([pin_arrival [lindex $chain 0]/Y] - [pin_arrival [lindex $chain end]/A]) / [llength $chain]}]
  set count [expr {min([llength $chain], int(round($excess / $step)))}]
  foreach name [lrange $chain 0 [expr {$count - 1}]] {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  utl::report [format "cts: %s branch %.1f ps above the mean, %d of %d delay buffers removed" \
    $branch $excess $count [llength $chain]]
}
detailed_placement
estimate_parasitics -placement
puts "cts: timing before repair"
report_worst_slack -max
report_worst_slack -min

# timing at the slow and fast corners
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
check_constraints 4_cts_check_setup.rpt
report_cts
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage 4_cts.odb
