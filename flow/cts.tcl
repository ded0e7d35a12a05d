source flow/common.tcl
load_stage 3_2_place.odb
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]

# clock gates
# every gate takes a low-threshold cell, and the named branch gates the stronger one, since the single-drive
# gate left 100 ps of slew at its output at SS; the tree builder moves every gate to the centre of the loads
# on its output net, so no position is given here
set register_gate_cell [string map {_R _L} $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  lappend gates $inst
  if {[string match *u_cg_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $branch_gate_cell]
  } else {
    $inst swapMaster [[ord::get_db] findMaster $register_gate_cell]
  }
}
utl::report "cts: [llength $gates] clock gates"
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
# clusters of at most 20 um, since at 40 um a leaf of u_sched0 joined flops 60 um apart and its clock pins
# reached 145 ps of slew at the typical corner, where the specification allows 60
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -dont_use_dummy_load -repair_clock_nets

# root buffer
# the port's driver would carry the wire to the tree's first buffers, which put 79 ps of slew on them at SS;
# a buffer at the pin takes that wire
set port [$block findBTerm clk]
set root_net [$port getNet]
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$root_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_port]
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $trunk
set pin [[lindex [$port getBPins] 0] getBBox]
$root setLocation [[$block getCoreArea] xMin] [$pin yMin]
$root setPlacementStatus PLACED
detailed_placement

# the instances from a clock pin up to the port, and the port
proc clock_path {inst {pin CLK}} {
  set path {}
  set net [[$inst findITerm $pin] getNet]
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


# clock buffers without a load
# the island's registers were the only load of one video leaf (clkbuf_leaf_17_clk_regs on run pass9), which
# kept that leaf and the video-branch buffers above it switching in every cycle for nothing, 102.1 uW in idle
# on pass9's final netlist (runs/pass9.rst); a clock buffer whose output drives no pin goes, and so on upwards
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} {
        lappend found [list $inst $net]
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach item $found {
      lassign $item inst net
      utl::report "cts: [$inst getName] removed, its net [$net getName] has no load"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  estimate_parasitics -placement
  return $removed
}
# root gates
# the tree builder puts each branch gate at the centre of the loads on its output, so the trunk ran from the
# port's buffer 60 um east to clkbuf_0_clk and on to the engine gate about 100 um from the pin, and the input
# gate's chain started at clkbuf_0_clk and ran back west to the gate: on run pass10's final netlist the trunk's
# buffers up to the gates (clkbuf_0_clk, clkbuf_1_1__f_clk, clkbuf_1_0__f_clk) drew 26.9 uW of 185.6 in idle,
# with every gate closed (runs/pass10.rst)
# the engine gate takes its enable from always-on registers (engine_on_q and the request synchronizer), so it
# stands beside the port's buffer and is fed by it directly; the wire to its old place then lies below it and
# is closed in idle, and the long-wire step below repeats it
# the input gate's enable comes from the rx_valid port, with its external delay, so the gate keeps its place
# and the chain that sets its arrival stays above it; the chain's first stage is fed from the port's buffer
# directly and its stages stand beside the gate, so that no trunk wire runs east and back
set engine_gate [$block findInst u_cg_engine.u_icg]
set engine_gate_from [lindex [$engine_gate getLocation] 0]
[$engine_gate findITerm CLK] disconnect
[$engine_gate findITerm CLK] connect $trunk
lassign [$root getLocation] root_x root_y
$engine_gate setLocation [expr {$root_x + [um $root_gate_offset_um]}] $root_y
$engine_gate setPlacementStatus PLACED

# the stages above the input gate that serve it alone, from the gate upwards
set input_gate [$block findInst u_cg_input.u_icg]
lassign [clock_path $input_gate] input_path
set input_chain {}
foreach upper $input_path {
  if {$upper eq $root} {
    break
  }
  set loads [lmap iterm [[[$upper findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  lappend input_chain $upper
}
if {[llength $input_chain] == 0} {
  error "cts: no buffer above u_cg_input.u_icg serves it alone"
}
set chain_top [lindex $input_chain end]
[$chain_top findITerm A] disconnect
[$chain_top findITerm A] connect $trunk
set gate_box [$input_gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
foreach stage $input_chain {
  $stage setLocation $gate_x $gate_y
  $stage setPlacementStatus PLACED
}
utl::report "cts: u_cg_engine.u_icg moved from x [format %.1f [to_um $engine_gate_from]] um to the port's buffer,\
 [llength $input_chain] stages above u_cg_input.u_icg fed from it and moved beside the gate"
utl::report "cts: [remove_unloaded_clock_buffers] clock buffers without a load removed after the root gates"
detailed_placement

# wide leaves
# the tree builder leaves some leaves of the register-level gates wider than its clusters, with the driver at
# one edge: on run pass8, clkbuf_3_0_0__060207_ drove 14 sequencer registers spread over 32 by 21 um from their
# upper edge, and its farthest clock pins read 69.3 ps of slew at TT once routed (60 allowed), a neighbour's
# 58.5 ps; 100 of the 1,372 leaves spanned more than 40 um (width and height), twice a cluster's diameter;
# each such leaf is cut in two across its longer side, the second half behind a copy of the driver, and each
# driver stands at the centre of its half
proc register_leaf {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# a half can still be wider than the span (on run pass9, clkbuf_1_1__f__060300_ kept 5 of the sequencer's
# registers over 32 by 34 um after one cut, and its clock pins read 104.2 ps of slew at TT once routed), so
# the cut repeats, on the leaves of the round before, until every leaf is within the span
proc wide_leaves {} {
  global clock_leaf_span_um
  set block [ord::get_db_block]
  set wide {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [register_leaf $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap iterm $sinks {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_centre $iterm] 1}]
    set width [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [to_um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$width + $height > $clock_leaf_span_um} {
      lappend wide [list $inst $sinks [expr {$width >= $height ? 0 : 1}]]
    }
  }
  return $wide
}
set clock_leaf_cut_rounds 4
set leaf_splits 0
for {set round 0} {$round < $clock_leaf_cut_rounds} {incr round} {
  set wide [wide_leaves]
  if {[llength $wide] == 0} {
    break
  }
  foreach item $wide {
    lassign $item inst sinks axis
    set order [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [iterm_centre $iterm] $axis]}]]
    set half [expr {[llength $order] / 2}]
    set copy [odb::dbInst_create $block [$inst getMaster] clkleaf_split_$leaf_splits]
    set copy_net [odb::dbNet_create $block clkleaf_net_$leaf_splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach item [lrange $order $half end] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach driver [list $inst $copy] part [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
      set centres [lmap item $part {iterm_centre [lindex $item 0]}]
      set x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}]
      set y [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    incr leaf_splits
  }
  utl::report "cts: wide-leaf round $round: [llength $wide] leaves cut"
}
set still_wide [llength [wide_leaves]]
if {$still_wide > 0} {
  utl::warn FLW 1 "cts: $still_wide leaves still wider than $clock_leaf_span_um um after $clock_leaf_cut_rounds rounds"
}
utl::report "cts: $leaf_splits leaves wider than $clock_leaf_span_um um cut in two"
detailed_placement

# constraints with the tree
# port delays now count from the registers' mean arrival, so the SDC is read again before any repair
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# nets of the tree below a net, through clock buffers and, if asked, through gates
proc tree_nets {net {through_gates 0}} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# register-level trees in regular threshold
# the trees below the 306 register-level gates hold about 2,000 of the tree's low-threshold buffers, which leaked
# 19.5 uW of the 49.5 uW of idle leakage on run pass10's final netlist (runs/pass10.rst); those buffers lie below
# every gate enable that binds, and a flavour swap keeps the footprint, so each takes the regular threshold
# where its net stays within the slew limit less a margin for the routed wires
# each buffer of a tree below a register-level gate, with its output net
proc register_tree_buffers {gates} {
  set buffers {}
  foreach inst $gates {
    if {[string match *u_cg_* [$inst getName]]} {
      continue
    }
    foreach net [lrange [tree_nets [[$inst findITerm GCLK] getNet]] 1 end] {
      lappend buffers [list [[net_driver $net] getInst] $net]
    }
  }
  return $buffers
}

set register_tree_buffers {}
foreach item [register_tree_buffers $gates] {
  lassign $item driver net
  set master [[$driver getMaster] getName]
  if {[string match BUF*_ASAP7_75t_L $master]} {
    $driver swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_R} $master]]
    lappend register_tree_buffers [list $driver $master $net]
  }
}
set kept 0
foreach item $register_tree_buffers {
  lassign $item driver master net
  if {[net_slew $net] > $clock_slew_limit_ps - $register_tree_slew_margin_ps} {
    $driver swapMaster [[ord::get_db] findMaster $master]
    incr kept
  }
}
utl::report "cts: [expr {[llength $register_tree_buffers] - $kept}] buffers below register-level gates take the regular threshold, $kept kept for slew"

# register gates over the slew limit
# a few register-level gates drive their subtree's first buffer from far off, 73 ps at SS from an ICGx1
set stronger 0
foreach inst $gates {
  set pin [get_pins "[plain_name $inst]/GCLK"]
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_limit_ps} {
    $inst swapMaster [[ord::get_db] findMaster $branch_gate_cell]
    incr stronger
  }
}
utl::report "cts: $stronger register-level gates made stronger"
detailed_placement
estimate_parasitics -placement

# delay chains above every gate
# the tree builder pads the ungated branches with delay chains of its largest buffer to match the gated
# branches, and these toggle in every cycle, idle included; a small buffer gives about the same delay per
# stage for a fraction of the switched capacitance
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  lassign [clock_path $inst A] path port
  set gated [lmap upper $path {expr {[string match ICG* [[$upper getMaster] getName]] ? 1 : [continue]}}]
  if {$port eq "clk" && [llength $gated] == 0} {
    $inst swapMaster [[ord::get_db] findMaster $delay_chain_cell]
  }
}
estimate_parasitics -placement

# long clock wires
# the tree builder ends some upper nets of the scattered engine registers in wires of 100 um and more, with
# 150 ps of slew at SS; on such a net every load cluster gets as many repeaters as the farthest one needs, so
# that its branches stay balanced, spaced evenly towards the cluster, and a second round takes the nets that
# the first left over the limit
set repeater [[ord::get_db] findMaster $clock_repeater_cell]
set repeaters 0
for {set round 0} {$round < 2} {incr round} {
  set tree [tree_nets [[$block findBTerm clk] getNet] 1]
  foreach net $tree {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set worst 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$worst <= $clock_slew_limit_ps} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clusters {}
    set most 0
    while {[llength $loads]} {
      set far [lindex [lsort -integer -decreasing -index 1 [lmap load $loads {
        list $load [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]}]] 0 0]
      set cluster {}
      set rest {}
      foreach load $loads {
        if {abs([lindex $load 1] - [lindex $far 1]) + abs([lindex $load 2] - [lindex $far 2]) <= [um $clock_cluster_diameter_um]} {
          lappend cluster $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
      set distance [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      set most [expr {max($most, int(ceil($distance / $clock_repeater_distance_um)) - 1)}]
      lappend clusters [list $cluster $x $y]
    }
    if {$most == 0} {
      continue
    }
    foreach item $clusters {
      lassign $item cluster x y
      set input $net
      for {set step 1} {$step <= $most} {incr step} {
        set buffer [odb::dbInst_create $block $repeater "clkrep_$repeaters"]
        set output [odb::dbNet_create $block "clkrepnet_$repeaters"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set fraction [expr {double($step) / ($most + 1)}]
        $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
          [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set input $output
        incr repeaters
      }
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::report "cts: $repeaters repeaters on long clock nets"

# ungated root
# the buffers above the input and engine gates switch in every cycle, idle included, and the tree builder
# makes them its largest buffer (each of the four BUFx16f drew about 10 uW in idle, a delay stage 1.5 uW,
# runs/power_tree.rst); each takes the smallest clock buffer, not larger than its own, that keeps every pin of
# its net within the clock slew limit at SS
proc smallest_clock_buffer {inst} {
  global clock_buffer_cells clock_slew_limit_ps
  set original [[$inst getMaster] getName]
  set net [[$inst findITerm Y] getNet]
  foreach cell $clock_buffer_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    if {$cell eq $original || [net_slew $net] <= $clock_slew_limit_ps} {
      return $cell
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $original]
  estimate_parasitics -placement
  return $original
}

set root_buffers {}
foreach gate {u_cg_input.u_icg u_cg_engine.u_icg} {
  foreach upper [lindex [clock_path [$block findInst $gate]] 0] {
    if {[lsearch -exact $clock_buffer_cells [[$upper getMaster] getName]] >= 0 && $upper ni $root_buffers} {
      lappend root_buffers $upper
    }
  }
}
set resized {}
foreach inst $root_buffers {
  set before [[$inst getMaster] getName]
  set after [smallest_clock_buffer $inst]
  if {$after ne $before} {
    lappend resized "[$inst getName] $before to $after"
  }
}
detailed_placement
estimate_parasitics -placement
utl::report "cts: [llength $root_buffers] buffers above the branch gates, [llength $resized] made smaller: [join $resized {, }]"

# a delay stage out of its chain, its loads on its input net
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# branch balance
# the chains overshoot, which puts the port registers of the branches that they pad late against the mean;
# the registers are grouped by the gate nearest them, and a chain stage goes wherever every group that it
# serves stands above the mean by at least half of its delay, the stages that serve most groups first, in
# two rounds since the mean moves with the first
proc clock_groups {} {
  set block [ord::get_db_block]
  set arrivals {}
  set users {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [clock_path $inst] path port
    if {$port ne "clk"} {
      continue
    }
    set group island
    foreach upper $path {
      if {[string match ICG* [[$upper getMaster] getName]]} {
        set group [$upper getName]
        break
      }
    }
    if {$group eq "island" && [string match u_video.* [$inst getName]]} {
      set group video
    }
    dict lappend arrivals $group [pin_arrival [plain_name $inst]/CLK]
    foreach upper $path {
      if {[string match delaybuf_* [$upper getName]]} {
        dict set users [$upper getName] $group 1
      }
    }
  }
  return [list $arrivals $users]
}

set removed 0
for {set round 0} {$round < 2} {incr round} {
  lassign [clock_groups] arrivals users
  set every [concat {*}[dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set budget {}
  dict for {group values} $arrivals {
    dict set budget $group [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  }
  set candidates {}
  dict for {name groups} $users {
    lappend candidates [list $name [dict size $groups]]
  }
  foreach item [lsort -integer -decreasing -index 1 $candidates] {
    set name [lindex $item 0]
    set step [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
    set fits 1
    foreach group [dict keys [dict get $users $name]] {
      if {[dict get $budget $group] < $step / 2} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    foreach group [dict keys [dict get $users $name]] {
      dict set budget $group [expr {[dict get $budget $group] - $step}]
    }
    remove_stage [$block findInst $name]
    incr removed
  }
  estimate_parasitics -placement
}
utl::report "cts: $removed delay buffers removed"
lassign [clock_groups] arrivals users
set every [concat {*}[dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
foreach group {video island u_cg_input.u_icg u_cg_engine.u_icg} {
  set values [dict get $arrivals $group]
  utl::report [format "cts: %s group %+.1f ps from the mean" $group [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]]
}

# input chain in slow stages
# the input gate's chain toggles in every cycle, and its twelve BUFx2 stages drew 21.6 uW in idle on run
# pass10's final netlist; an HB4xp67 takes about 70 ps at SS for about a BUFx2's switched energy, against 21 ps,
# so once the balance has set the chain its stages become HB4xp67 from the top, and BUFx2 stages come out
# while the gate stands later than before by more than half a BUFx2 stage; a chain of HB4xp67 balanced by
# stage removal alone left the input registers 62 ps early (trial r11a, runs/power_tree.rst)
proc input_chain_stages {} {
  lassign [clock_path [[ord::get_db_block] findInst u_cg_input.u_icg]] path
  return [lmap upper $path {expr {[string match delaybuf_* [$upper getName]] ? $upper : [continue]}}]
}

set input_target [pin_arrival u_cg_input.u_icg/CLK]
while 1 {
  set small [lmap stage [input_chain_stages] {expr {[[$stage getMaster] getName] eq $delay_chain_cell ? $stage : [continue]}}]
  if {[llength $small] < 4} {
    break
  }
  [lindex $small end] swapMaster [[ord::get_db] findMaster $island_delay_cell]
  estimate_parasitics -placement
  while 1 {
    set small [lmap stage [input_chain_stages] {expr {[[$stage getMaster] getName] eq $delay_chain_cell ? $stage : [continue]}}]
    if {[llength $small] == 0} {
      break
    }
    set stage [lindex $small 0]
    set step [expr {[pin_arrival [plain_name $stage]/Y] - [pin_arrival [plain_name $stage]/A]}]
    if {[pin_arrival u_cg_input.u_icg/CLK] - $input_target <= $step / 2} {
      break
    }
    remove_stage $stage
    estimate_parasitics -placement
  }
}
set stages [input_chain_stages]
set slow [llength [lmap stage $stages {expr {[[$stage getMaster] getName] eq $island_delay_cell ? 1 : [continue]}}]]
utl::report [format "cts: input chain of %d %s and %d %s, gate at %.1f ps against %.1f" $slow $island_delay_cell \
  [expr {[llength $stages] - $slow}] $delay_chain_cell [pin_arrival u_cg_input.u_icg/CLK] $input_target]

# always-on island
# the registers outside every gate and outside the video pipe (the island: reset synchronizer, enable
# registers, request synchronizer and late flags) hang on leaves of the video pipe's tree, so that tree's
# whole trunk, 20 buffers across the die, switched for them in every cycle, idle included (127 uW of 329
# in idle on the tree database of commit fb85979, runs/power_tree.rst); they move to a leaf of their own,
# fed from the port's buffer, so that the video branch's chain serves the video pipe alone, with delay
# stages of their own until their mean arrival is at the registers' mean, where the tree had put them; the
# stages are HB4xp67, which gives about two and a half times a BUFx2's delay for about the same switched
# energy (idle 156.7 to 139.9 uW against a leaf fed from the video chain's last stage, runs/power_tree.rst)
# every register of clk, whose mean arrival the port budgets count from
proc clock_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [clock_path $inst] path port
    if {$port eq "clk"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc island_registers {} {
  set island {}
  foreach inst [clock_registers] {
    if {[string match u_video.* [$inst getName]]} {
      continue
    }
    lassign [clock_path $inst] path port
    if {[llength [lmap upper $path {expr {[string match ICG* [[$upper getMaster] getName]] ? 1 : [continue]}}]] == 0} {
      lappend island $inst
    }
  }
  return $island
}

proc mean_arrival {insts} {
  set values [lmap inst $insts {pin_arrival [plain_name $inst]/CLK}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set island [island_registers]
lassign [clock_groups] arrivals users
set every [concat {*}[dict values $arrivals]]
set target [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
lassign [instance_centre $island] island_x island_y
set source [$block findInst clkbuf_port]
set island_before [mean_arrival $island]
# the island's registers lie where their logic put them, over 23 by 60 um on run pass10 (x 2.3 to 25.1 um, y
# 56.2 to 116.4 um), and their leaf, a BUFx8 over that wire, drew 18.4 uW in idle; they switch only on a
# reset, an enable's change, a register request or a late flag, so their data wires cost little when the
# registers gather at their centre, and the leaf's wire shrinks to the cluster
foreach inst $island {
  $inst setLocation $island_x $island_y
  $inst setPlacementStatus PLACED
}
set island_net [odb::dbNet_create $block clk_island]
$island_net setSigType CLOCK
foreach inst $island {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $island_net
}
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $island_leaf_cell] clkbuf_island]
[$leaf findITerm A] connect [[$source findITerm Y] getNet]
[$leaf findITerm Y] connect $island_net
$leaf setLocation $island_x $island_y
$leaf setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
set island_leaf_master [smallest_clock_buffer $leaf]
detailed_placement
estimate_parasitics -placement
# delay stages between the source and the leaf, beside the leaf, while the island is early by more than half
# a stage
set step $island_stage_ps
set stages 0
while {$target - [mean_arrival $island] > $step / 2} {
  if {$stages >= $island_max_stages} {
    error "cts: the island is still early after $stages delay stages"
  }
  set input [[$leaf findITerm A] getNet]
  set stage_net [odb::dbNet_create $block island_delaynet_$stages]
  $stage_net setSigType CLOCK
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $island_delay_cell] island_delaybuf_$stages]
  [$leaf findITerm A] disconnect
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $stage_net
  [$leaf findITerm A] connect $stage_net
  $stage setLocation $island_x $island_y
  $stage setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  set step [expr {[pin_arrival island_delaybuf_$stages/Y] - [pin_arrival island_delaybuf_$stages/A]}]
  incr stages
}
utl::report [format "cts: %d island registers on a leaf of their own from %s, %d delay stages, leaf %s, %.1f ps against the mean %.1f (%.1f before)" \
  [llength $island] [$source getName] $stages $island_leaf_master [mean_arrival $island] $target $island_before]

utl::report "cts: [remove_unloaded_clock_buffers] clock buffers without a load removed"

# port buffer with the island's stages
# the port's buffer took its size before the island's stages hung on it, which left its net at 59.8 ps at SS on
# trial r11c
set port_buffer [$block findInst clkbuf_port]
set trunk_net [[$port_buffer findITerm Y] getNet]
foreach cell $clock_buffer_cells {
  if {[net_slew $trunk_net] <= $clock_slew_limit_ps} {
    break
  }
  $port_buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
}
utl::report [format "cts: clkbuf_port %s, its net at %.1f ps" [[$port_buffer getMaster] getName] [net_slew $trunk_net]]
detailed_placement
estimate_parasitics -placement

source flow/port_balance.tcl

# macro clock pins on the register tree
# each pin gets two buffers of its own, one midway and one beside the pin, fed from a net of its own gate's
# tree, one macro to a net; the net is the one whose arrival, with the buffers and a wire that grows with
# the square of its length, comes nearest to a little ahead of the registers' mean, with a penalty on
# distance; the packet buffer's nearest source lies 140 um away, and one buffer alone left 96 ps of slew at
# TT on that wire; the lead eases the hold checks at the macro inputs, which need about 50 ps
# the net of a gate's tree nearest in arrival and place for a macro clock pin, other than those taken
proc macro_source {iterm name target taken error} {
  set block [ord::get_db_block]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach net [tree_nets [$block findNet $name]] {
    set driver [net_driver $net]
    if {$driver eq "" || [$net getName] in $taken} {
      continue
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [to_um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [pin_arrival [plain_name $inst]/[[$driver getMTerm] getName]]
    set estimate [expr {$arrival + 50.0 + 0.001 * $distance * $distance + $error}]
    set cost [expr {abs($estimate - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $estimate $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no net of $name for [[$iterm getInst] getName]"
  }
  return $best
}

# a buffer midway between its source's driver and the pin that it drives
proc place_between {buffer driver iterm} {
  set box [$driver getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] + [$pin xMin] + [$pin xMax]) / 4}]
  set y [expr {([$box yMin] + [$box yMax] + [$pin yMin] + [$pin yMax]) / 4}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set target [expr {$mean - $macro_clock_lead_ps}]
set taken {}
set macro_estimates {}
set index 0
foreach item $macro_clocks {
  lassign $item iterm name
  lassign [macro_source $iterm $name $target $taken 0.0] net cost estimate distance
  lappend taken [$net getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clkbuf_$index"]
  set middle [odb::dbNet_create $block "macro_clkmid_$index"]
  $middle setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $middle
  place_between $buffer [[net_driver $net] getInst] $iterm
  set last [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clkpin_$index"]
  set output [odb::dbNet_create $block "macro_clknet_$index"]
  $output setSigType CLOCK
  lappend taken [$middle getName] [$output getName]
  [$last findITerm A] connect $middle
  [$last findITerm Y] connect $output
  $iterm connect $output
  set pin [$iterm getBBox]
  $last setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $last setPlacementStatus PLACED
  dict set macro_estimates "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" $estimate
  utl::report [format "cts: %s/%s from %s, %.1f um, about %.1f ps against %.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] $distance $estimate $target]
  incr index
}
detailed_placement
estimate_parasitics -placement

# the estimate misses the wire that the buffer adds to its source net, so each pin is moved once more to the
# net whose estimate, corrected by that pin's own error, comes nearest
set index 0
foreach item $macro_clocks {
  lassign $item iterm name
  set pin_name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  set buffer [$block findInst "macro_clkbuf_$index"]
  set source [[$buffer findITerm A] getNet]
  set error [expr {[pin_arrival $pin_name] - [dict get $macro_estimates $pin_name]}]
  set others [lmap other $taken {expr {$other eq [$source getName] ? [continue] : $other}}]
  lassign [macro_source $iterm $name $target $others $error] net cost estimate distance
  if {$net ne $source} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    place_between $buffer [[net_driver $net] getInst] $iterm
    lappend taken [$net getName]
    utl::report [format "cts: %s moved from %s to %s, %.1f um, about %.1f ps" $pin_name [$source getName] \
      [$net getName] $distance $estimate]
  }
  incr index
}
detailed_placement
estimate_parasitics -placement
foreach item $macro_clocks {
  lassign $item iterm
  set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  utl::report [format "cts: %s at %.1f ps, mean %.1f" $name [pin_arrival $name] $mean]
}
utl::report "cts: [remove_unloaded_clock_buffers] clock buffers without a load removed after the macro pins"
# register-level trees after the last edit
# the steps after the swap lengthen some of its nets (17 over 55 ps at SS at the end of the stage on trial
# r11e), so every regular-threshold buffer below a register-level gate is checked once more
set restored 0
foreach item [register_tree_buffers $gates] {
  lassign $item driver net
  set master [[$driver getMaster] getName]
  if {[string match BUF*_ASAP7_75t_R $master] && [net_slew $net] > $clock_slew_limit_ps - $register_tree_slew_margin_ps} {
    $driver swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_L} $master]]
    incr restored
  }
}
utl::report "cts: $restored buffers below register-level gates back to low threshold for slew"
estimate_parasitics -placement

puts "cts: timing before repair"
report_worst_slack -max
report_worst_slack -min

# gate enables
report_checks -path_delay max -to [get_pins -quiet {*u_cg_*/ENA}] -format end -group_path_count 20

# timing at the slow and fast corners
hold_clock_stages 1
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_percent -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
hold_clock_stages 0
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
