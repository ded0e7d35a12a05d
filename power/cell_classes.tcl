source flow/common.tcl

set out_dir $::env(POWER_OUT)

source power/typical_design.tcl
set block [ord::get_db_block]

# cell kinds by master
set kinds [dict create]
proc master_kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {[$master getType] eq "BLOCK"} {
      set kind macro
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {[llength $cell] == 0} {
      set kind none
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
      set kind flop
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

# clock network from each clock port, with the gate that each cell hangs below
set clock_class [dict create]
set parent [dict create]
set pending {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  lappend pending [list [$bterm getNet] $port]
}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net above
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $parent $name]} {
      continue
    }
    set kind [master_kind [$inst getMaster]]
    dict set parent $name $above
    if {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set clock_class $name clock_gate
      set below $name
    } elseif {$kind eq "repeater"} {
      dict set clock_class $name clock_buffer
      set below $above
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $below]
      }
    }
  }
}

# unit of each cell: its own prefix, or else that of most of its loads, or of its drivers where it drives only ports
set unit [dict create]
set loads [dict create]
set drivers [dict create]
set undecided {}
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[master_kind $master] eq "none"} {
    continue
  }
  if {[master_kind $master] eq "macro"} {
    dict set macros [$inst getName] 1
  }
  set name [$inst getName]
  if {[regexp {^(g_cg_unit|u_cg_)} $name] || [regexp {^[a-z][a-z_]*_q(\\?\[|\$|$)} $name]} {
    dict set unit $name top
  } elseif {[regexp {^(u_[a-z_]+[0-9]*)\.} $name -> prefix]} {
    dict set unit $name $prefix
  } else {
    lappend undecided $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        dict lappend loads $name $other_name
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        dict lappend drivers $name $other_name
      }
    }
  }
}
foreach direction {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach name $undecided {
      set votes [dict create]
      if {[dict exists [set $direction] $name]} {
        foreach other [dict get [set $direction] $name] {
          if {[dict exists $unit $other] && ![dict exists $macros $other]} {
            dict incr votes [dict get $unit $other]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $name
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set unit $name $best
      set changed 1
    }
    set undecided $still
  }
}

# clock cells belong to the unit of every flop they clock, or to the shared tree
proc leaf_units {name} {
  global leaf_cache clock_children unit
  if {[info exists leaf_cache($name)]} {
    return $leaf_cache($name)
  }
  set units {}
  foreach child [dict get $clock_children $name] {
    if {[info exists leaf_cache($child)] || [dict exists $clock_children $child]} {
      set child_units [leaf_units $child]
    } elseif {[dict exists $unit $child]} {
      set child_units [list [dict get $unit $child]]
    } else {
      set child_units {}
    }
    foreach child_unit $child_units {
      if {$child_unit ni $units} {
        lappend units $child_unit
      }
    }
  }
  set leaf_cache($name) $units
  return $units
}
set clock_children [dict create]
dict for {name class} $clock_class {
  dict set clock_children $name {}
}
dict for {name above} $parent {
  if {[dict exists $clock_class $name]} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            dict lappend clock_children $name [[$load getInst] getName]
          }
        }
      }
    }
  }
}

# one line a cell: unit, class and the gate or clock port above it
set stream [open $out_dir/cell_classes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [master_kind [$inst getMaster]]
  if {$kind eq "none"} {
    continue
  }
  set above [expr {[dict exists $parent $name] ? [dict get $parent $name] : "-"}]
  if {[dict exists $clock_class $name]} {
    set class [dict get $clock_class $name]
    set units [leaf_units $name]
    set cell_unit [expr {[llength $units] == 1 ? [lindex $units 0] : "clock_shared"}]
    set leaf_list [join [lsort $units] ,]
  } else {
    set class [dict get {macro macro flop flop gate logic repeater logic logic logic} $kind]
    set cell_unit [expr {[dict exists $unit $name] ? [dict get $unit $name] : "none"}]
    set leaf_list -
  }
  puts $stream "$name $cell_unit $class $above $leaf_list"
}
close $stream
puts "cell classes: [dict size $clock_class] clock cells, [llength $undecided] cells without a unit"
