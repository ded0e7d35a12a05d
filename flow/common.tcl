source flow/settings.tcl
source flow/libraries.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set design_top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : ""}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/devonport_aud.sdc"}]
set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.cfg"}]
set_thread_count $thread_count

proc read_physical_views {} {
  global platform_dir vt_flavours macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# the macros have one typical view, which serves both corners
proc read_timing_views {} {
  global lib_dir vt_flavours macro_masters
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_flavours {
      foreach lib [flavour_libs $vt $tag] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# final database of one corner, with its parasitics, for the hand-off views
# the inverters and buffers come first, so that their operating conditions become a model's
# the clock gates' clock arcs carry a when condition on ENA and SE, under which OpenSTA passes no edge while
# scan_en holds SE at 1, which left every gated flop unclocked in mode shift; the views read copies of the
# sequential libraries without that condition, the arcs that sign-off times
proc load_final {corner} {
  global lib_dir vt_flavours macro_masters
  # the SDC sets the macros' derate by the corner's role, as sign-off names it
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  foreach vt $vt_flavours {
    foreach lib [flavour_libs $vt $corner] {
      if {[string match *_SEQ_* $lib]} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
          $text {\1} text]
        if {$count == 0} {
          error "load_final: no clock gate arc with a when condition in $lib"
        }
        set lib $::env(VIEW_REPORTS)/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
      }
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(FINAL_DIR)/6_final.odb
  read_spef $::env(FINAL_DIR)/6_final.spef
}

proc load_stage {db} {
  global flow_dir
  read_db $flow_dir/$db
  read_timing_views
  set_layer_parasitics
}

# routed parasitics
# extraction keeps the wires' resistance and capacitance in the database, where the timer does not see them:
# they reach it through the SPEF, read for each corner; without that the ECO stage and the final reports of
# the second pass timed the routed design without wires (setup +17.9 ps where sign-off found -483 ps)
proc extract_routed_parasitics {spef} {
  global platform_dir via_resistance_ohm
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} $via_resistance_ohm {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc set_layer_parasitics {} {
  global platform_dir upper_layer_resistance signal_layers clock_layers clock_wire_layer
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# an object pattern that matches nothing stops the stage, as check_setup does not see it
proc read_constraints {} {
  global sdc_file
  set ::sdc_mode func
  set ::scan_enable_free 1
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 359 361 363 366}} {
      error "constraints: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error $message
  }

  # with scan_en free, its fanout would be timed for setup at the functional period, which no mode asks for;
  # the bound keeps the shift mode's half period, and hold stays checked
  set_max_delay -from [get_ports $::scan_enable_port] $::scan_enable_bound_ps
}

proc check_constraints {report} {
  global flow_dir
  check_setup -verbose > $flow_dir/$report
  set stream [open $flow_dir/$report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean, see $flow_dir/$report"
  }
}

# a buffer at the pin, as buffer_ports would have given the port
proc buffer_port {bterm} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set net [$bterm getNet]
  # plain names, since a bracket in an instance name is escaped differently in the netlist and the SPEF
  set base [string map {[ _ ] _} [$net getName]]
  set inner [odb::dbNet_create $block "${base}_port"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "${base}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# pin order file
proc expand_ports {token} {
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $token -> base from to]} {
    set step [expr {$from <= $to ? 1 : -1}]
    set names {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $token]
}

proc read_pin_order {file} {
  set stream [open $file]
  set groups {}
  while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    set ports {}
    foreach token [lrange $line 3 end] {
      lappend ports {*}[expand_ports $token]
    }
    lappend groups [list [lindex $line 0] [lindex $line 1] [lindex $line 2] $ports]
  }
  close $stream
  return $groups
}

# scan structure
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc write_stage {db} {
  global flow_dir
  write_db $flow_dir/$db.partial
  file rename -force $flow_dir/$db.partial $flow_dir/$db
}

# worst paths of each corner, worst slacks and total negative slack
proc report_timing_summary {} {
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# mean location of instances
proc instance_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# worst slack of a kind (max or min) over every corner, 0 with no path
proc worst_slack {kind} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

# the tree stage's delay stages are held against the timing repairs, whose flavour swaps took the input gate's
# four HB4xp67 stages to SL and its branch 60 ps earlier on trial r11f, and whose sizing made three of them
# BUFx4 on trial r11a
proc hold_clock_stages {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(island_|port_)?delaybuf_} [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}
