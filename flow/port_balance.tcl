# port registers against the mean arrival at all registers
# sign-off holds the registers on port paths within 5% of the period (44.45 ps) of the mean clock arrival at
# all the registers of their clock, the arrival that the port budgets count from (SDC: at_mean_arrival); run
# pass8 balanced them against their own mean instead, which stood 17.7 ps after the registers' (574.3 against
# 556.6 ps here), and its routed wires put the video pipe's stage 3 at +52.3 ps and the input registers at
# -48 ps from the registers' mean of 519.5 at SS (runs/clock_tree.rst); here the leaves whose port registers
# stand early get delay stages for those registers alone, and delay stages that serve only late port
# registers' branches come out
# registers that a data input reaches, or that reach an output, through logic alone; the ports that case
# analysis holds in every mode (the scan enable and test mode) start no port path
proc port_registers {} {
  global case_held_ports scan_enable_port
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] in [concat $case_held_ports $scan_enable_port]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend pending [list $net forward]
    } else {
      lappend pending [list $net backward]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net direction
    if {[dict exists $seen "[$net getName] $direction"]} {
      continue
    }
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {$sequential} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] forward]
          }
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {$sequential} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
            lappend pending [list [$input getNet] backward]
          }
        }
      }
    }
  }
  set clocked {}
  dict for {name inst} $registers {
    lassign [clock_path $inst] path port
    if {$port eq "clk"} {
      lappend clocked $inst
    }
  }
  return $clocked
}

# every clock pin at or below a buffer of the tree
proc sinks_below {inst} {
  set sinks {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc port_report {registers label} {
  global all_registers
  set mean [mean_arrival $all_registers]
  set values [lmap inst $registers {expr {[pin_arrival [plain_name $inst]/CLK] - $mean}}]
  set sorted [lsort -real $values]
  utl::report [format "cts: %s: %d port registers at %.1f ps on average, from %+.1f to %+.1f of the registers' mean %.1f" \
    $label [llength $registers] [mean_arrival $registers] [lindex $sorted 0] [lindex $sorted end] $mean]
  return $mean
}

set port_regs [port_registers]
set all_registers [clock_registers]
if {[llength $port_regs] == 0} {
  error "cts: no register on a port path of clk"
}
set port_mean [port_report $port_regs "before port balance"]

# late: a delay stage comes out where every port register below it stands late by more than half its delay,
# and no register below it is a port register that would then stand early
set port_names [dict create]
foreach inst $port_regs {
  dict set port_names [$inst getName] 1
}
set removed_late 0
for {set round 0} {$round < $port_balance_rounds} {incr round} {
  set port_mean [mean_arrival $all_registers]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set step [expr {[pin_arrival [plain_name $inst]/Y] - [pin_arrival [plain_name $inst]/A]}]
    set below [lmap sink [sinks_below $inst] {expr {[dict exists $port_names [$sink getName]] ? $sink : [continue]}}]
    if {[llength $below] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap sink $below {pin_arrival [plain_name $sink]/CLK}]]
    if {$earliest - $step >= $port_mean - $port_balance_tolerance_ps && [mean_arrival $below] - $port_mean > $step / 2} {
      lappend candidates [list $inst [llength $below]]
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  # the stage serving most port registers first, one a round, since each moves the mean
  set inst [lindex [lsort -integer -decreasing -index 1 $candidates] 0 0]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  utl::report "cts: [$inst getName] removed above late port registers"
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed_late
  estimate_parasitics -placement
}

# late leaves: where no stage can come out, the buffers that serve only late port registers' leaves go one
# threshold-voltage flavour faster, the same footprint, from the leaf up; on the pass8 database the video pipe's
# leaves still stood 35 ps after the registers' mean once three stages above them had come out
proc late_leaves {port_regs port_mean} {
  global port_balance_tolerance_ps
  set leaves [dict create]
  foreach inst $port_regs {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set late [dict create]
  dict for {leaf registers} $leaves {
    if {[mean_arrival $registers] - $port_mean > $port_balance_tolerance_ps} {
      foreach inst $registers {
        dict set late [$inst getName] 1
      }
    }
  }
  return $late
}
set faster 0
for {set round 0} {$round < $port_balance_rounds} {incr round} {
  set port_mean [mean_arrival $all_registers]
  set late [late_leaves $port_regs $port_mean]
  if {[dict size $late] == 0} {
    break
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_L $master] && ![string match BUF*_ASAP7_75t_R $master]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set below [sinks_below $inst]
    if {[llength $below] == 0 || [llength [lmap sink $below {expr {[dict exists $late [$sink getName]] ? [continue] : 1}}]] > 0} {
      continue
    }
    lappend swaps [list $inst [string map {_75t_R _75t_L _75t_L _75t_SL} $master]]
  }
  if {[llength $swaps] == 0} {
    break
  }
  foreach item $swaps {
    lassign $item inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  incr faster [llength $swaps]
  estimate_parasitics -placement
  utl::report "cts: [llength $swaps] buffers above late port registers one flavour faster"
}

# early: the port registers of a leaf that stands early by more than the tolerance move behind delay stages
# of their own, placed at their centre
set port_mean [mean_arrival $all_registers]
set leaves [dict create]
foreach inst $port_regs {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set port_stages 0
dict for {leaf_name registers} $leaves {
  set offset [expr {[mean_arrival $registers] - $port_mean}]
  if {$offset >= -$port_balance_tolerance_ps} {
    continue
  }
  set count [expr {int(round(-$offset / $port_stage_ps))}]
  if {$count == 0} {
    continue
  }
  lassign [instance_centre $registers] x y
  set net [$block findNet $leaf_name]
  for {set index 0} {$index < $count} {incr index} {
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $port_stage_cell] port_delaybuf_$port_stages]
    set stage_net [odb::dbNet_create $block port_delaynet_$port_stages]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set net $stage_net
    incr port_stages
  }
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  utl::report [format "cts: %d port registers of %s at %+.1f ps behind %d delay stages" [llength $registers] \
    $leaf_name $offset $count]
}
detailed_placement
estimate_parasitics -placement
utl::report "cts: $removed_late delay stages removed above late port registers, $faster buffers made faster above them, $port_stages added below early ones"
port_report $port_regs "after port balance"
