source flow/common.tcl

# the three workloads are analysed side by side
set_thread_count 2

set out_dir $::env(POWER_OUT)
set workload $::env(POWER_WORKLOAD)

# design, typical libraries and parasitics
source power/typical_design.tcl
set_layer_parasitics
set ::sdc_mode func
read_sdc $sdc_file
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# activity of the measurement window
read_saif -scope $::env(POWER_SCOPE) $out_dir/$workload.saif
report_activity_annotation > $out_dir/$workload.annotation.rpt
report_power > $out_dir/$workload.design.rpt

proc is_repeater {inst} {
  global repeater_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $repeater_masters $master]} {
    set cell [get_lib_cells -quiet */$master]
    dict set repeater_masters $master [expr {[llength $cell] > 0 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $repeater_masters $master]
}
set repeater_masters [dict create]

# video flops, and the clock buffers and inverters whose whole fanout is video flops
set block [ord::get_db_block]
set video [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_video.stage*_q*} [$inst getName]]} {
    dict set video [$inst getName] video_flop
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set only_video 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![dict exists $video [[$iterm getInst] getName]]} {
      set only_video 0
    }
  }
  if {$driver eq "" || !$only_video || [dict exists $video [$driver getName]] || ![is_repeater $driver]} {
    continue
  }
  dict set video [$driver getName] video_clock_buffer
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# repeaters that carry only the video bus, which the ratios count but the report shows apart
set candidates [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match vid_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $video [$inst getName]] && [dict get $video [$inst getName]] eq "video_flop"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $video [$inst getName]] && ![dict exists $candidates [$inst getName]] && [is_repeater $inst]} {
      dict set candidates [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set exclusive 1
      foreach bterm [$net getBTerms] {
        if {![string match vid_out* [$bterm getName]]} {
          set exclusive 0
        }
      }
      foreach other [$net getITerms] {
        set load [[$other getInst] getName]
        if {[$other isInputSignal] && !([dict exists $video $load] || [dict exists $candidates $load])} {
          set exclusive 0
        }
      }
      if {!$exclusive} {
        dict unset candidates $name
        set changed 1
        break
      }
    }
  }
}
foreach name [dict keys $candidates] {
  dict set video $name video_repeater
}

# power of every instance with a timing view
set scene [sta::cmd_scene]
set stream [open $out_dir/$workload.instances.rpt w]
puts $stream "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] && $type ne "BLOCK"} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {$type eq "BLOCK"} {
    set group macro
  } elseif {[dict exists $video $name]} {
    set group [dict get $video $name]
  } else {
    set group standard
  }
  set power [sta::instance_power [sta::find_instance $name] $scene]
  puts $stream "$name\t[$master getName]\t$group\t[join $power \t]"
}
close $stream
puts "power: $workload, [dict size $video] video instances shown apart"
