# Functional ECO of the port gates on a global-routed database (5_1_grt.odb, rewritten in place).
#
# Not part of the flow or of CI. It carries the RTL change of commit 95ffb34 (the gates of rx_ready and every
# txN_valid take the reset synchronizer's last stage, u_rst_sync.sync_q[1], in place of the synchronized reset
# rst_sync_n, which in scan mode is rst_n itself) into a layout whose netlist was synthesized from the RTL
# before it, so that the detailed route, ECO, finish and GDS stages can run from there. It runs from the
# project's root with FLOW_DIR set to the build folder's flow directory:
#
#   FLOW_DIR=build/flow openroad -no_init -exit tools/eco_port_gate.tcl
#
# For each port it walks back from the port through buffers to the gate, finds the gate input whose source is
# the reset's root cell (the cell that the synchronizer's last flop reaches through buffers), and moves that
# input to one of two new drivers beside the flop, a buffer and an inverter. The root cell must be unate in every input
# (AND, OR, AO, OA pass the flop's output outside scan mode, NAND, NOR, AOI, OAI invert it); the new source
# keeps the input's polarity through the root and the buffers and inverters counted on the way. Buffers of the reset tree left without a load are removed.
# Signoff's equivalence and RTL checks judge the result; this script checks only that it found what it needs.

source flow/common.tcl
set_thread_count 8
load_stage 5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]
set block [ord::get_db_block]

set eco_ports {rx_ready tx0_valid tx1_valid tx2_valid tx3_valid tx4_valid tx5_valid tx6_valid tx7_valid}
set eco_flop {u_rst_sync.sync_q[1]$_DFF_P_}
set eco_flop_master SDFHx4_ASAP7_75t_R
set eco_buffer BUFx4f_ASAP7_75t_SL
set eco_inverter INVx3_ASAP7_75t_SL

proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}
proc is_inverter {inst} {
  return [regexp {^INV} [master_of $inst]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
# back from an input pin through buffers and inverters: the first other driver, and the inversions on the way
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      incr inversions [is_inverter $inst]
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $driver $inversions]
  }
}
proc fail {message} {
  utl::report "eco_port_gate: FAIL $message"
  exit 1
}

# the database keeps the brackets of a name escaped
set flop [$block findInst [string map {[ \\[ ] \\]} $eco_flop]]
if {$flop eq "NULL"} {
  fail "no instance $eco_flop"
}
set flop_outputs {}
foreach iterm [$flop getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend flop_outputs $iterm
  }
}
if {[llength $flop_outputs] != 1} {
  fail "$eco_flop drives [llength $flop_outputs] nets, expected one"
}
set flop_output [lindex $flop_outputs 0]
# a QN output carries the inverse of the flop's state
set flop_inverted [expr {[[$flop_output getMTerm] getName] eq "QN"}]
utl::report "eco_port_gate: $eco_flop ([master_of $flop]) drives [[$flop_output getNet] getName] from [[$flop_output getMTerm] getName]"

# the gate input of each port that comes from the reset's root
set moves {}
set roots {}
foreach port $eco_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $port"
  }
  # the port's own driver chain
  set net [$bterm getNet]
  set gate ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "$port has no driving cell"
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set gate $inst
    break
  }
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of $iterm] root_output to_gate
    if {$root_output eq ""} {
      continue
    }
    set root [$root_output getInst]
    foreach root_input [$root getITerms] {
      if {![$root_input isInputSignal] || [$root_input getNet] eq "NULL"} {
        continue
      }
      lassign [source_of $root_input] source to_root
      if {$source ne "" && [$source getInst] eq $flop} {
        lappend found [list $iterm $root $to_root $to_gate]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "$port: gate [$gate getName] ([master_of $gate]) has [llength $found] inputs from the reset's root, expected one"
  }
  lassign [lindex $found 0] pin root to_root to_gate
  if {[regexp {^(AND|OR|AO|OA)[0-9]} [master_of $root]]} {
    set at_root 0
  } elseif {[regexp {^(NAND|NOR|AOI|OAI)[0-9]} [master_of $root]]} {
    set at_root 1
  } else {
    fail "$port: reset root [$root getName] is a [master_of $root], not unate in every input"
  }
  lappend roots [$root getName]
  # outside scan mode the pin sees the flop's output with to_root + at_root + to_gate inversions
  set inversions [expr {($to_root + $at_root + $to_gate) % 2}]
  lappend moves [list $port $gate $pin $inversions]
  utl::report [format "eco_port_gate: %s gate %s (%s) pin %s from root %s (%s), %d inversions to the root, %d to the gate" \
    $port [$gate getName] [master_of $gate] [[$pin getMTerm] getName] [$root getName] [master_of $root] $to_root $to_gate]
}
utl::report "eco_port_gate: reset roots [lsort -unique $roots]"

estimate_parasitics -global_routing
puts "eco_port_gate: port paths before"
foreach port $eco_ports {
  report_checks -path_delay max -to [get_ports $port] -format end
}

# the edit, inside an incremental global route
# The flop's output already drives the reset's roots, whose enable paths to the sink gates held 0.1 ps of setup
# slack at SS on run pass16, so it takes one buffer and one inverter beside it and the flop goes from x1 to x4 to
# carry them; each gate input goes to the buffer's net or the inverter's by its polarity, and the repair stage
# (tools/eco_port_gate_repair.tcl, a session of its own) buffers the two nets across the die.
global_route -start_incremental -allow_congestion
set flop_net [$flop_output getNet]
lassign [$flop getLocation] flop_x flop_y
set flop_master [[ord::get_db] findMaster $eco_flop_master]
if {$flop_master eq "NULL"} {
  fail "no master $eco_flop_master"
}
utl::report "eco_port_gate: $eco_flop from [master_of $flop] to $eco_flop_master"
$flop swapMaster $flop_master
set sources {}
foreach {inverted cell} [list 0 $eco_buffer 1 $eco_inverter] {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "no master $cell"
  }
  set inst [odb::dbInst_create $block $master port_gate_drv_$inverted]
  set net [odb::dbNet_create $block port_gate_net_$inverted]
  $net setSigType SIGNAL
  [$inst findITerm A] connect $flop_net
  [$inst findITerm Y] connect $net
  $inst setLocation $flop_x $flop_y
  $inst setPlacementStatus PLACED
  dict set sources $inverted $net
}
set emptied {}
foreach move $moves {
  lassign $move port gate pin inversions
  set net [dict get $sources $inversions]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  lappend emptied $old
  utl::report "eco_port_gate: $port: [$gate getName]/[[$pin getMTerm] getName] from [$old getName] to [$net getName]"
}
# reset-tree buffers left without a load
set removed 0
while {[llength $emptied] > 0} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[loads_of $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      fail "[$net getName] is left without a load and is not driven by a buffer"
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    utl::report "eco_port_gate: [$inst getName] ([master_of $inst]) removed with [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $input_net
    incr removed
  }
  set emptied $next
}
utl::report "eco_port_gate: [llength $moves] gate inputs moved, $removed buffers removed"
global_connect
detailed_placement -max_displacement {20 20}
global_route -end_incremental -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing

check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 5_1_grt.odb
exec [info nameofexecutable] -no_init -exit tools/eco_port_gate_repair.tcl >@ stdout 2>@ stderr
