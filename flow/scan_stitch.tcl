# scan chains by placement
# flops are taken along a serpentine through the core and cut into equal runs, one chain a run
set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: bands of rows, alternately west to east and east to west
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {lindex $item 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# drivers left without a load are removed, back to the tie cell
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

set domains {}
set clock_cache {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $clock_cache $key]} {
    dict set clock_cache $key [clock_root $clock_net]
  }
  set root [dict get $clock_cache $key]
  if {![dict exists $scan_clock_chains $root]} {
    error "scan: [$inst getName] is clocked from '$root', which no chain takes"
  }
  dict lappend domains $root $inst
}

# synchronizer stages, by register name
set stages {}
foreach inst [$block getInsts] {
  foreach pattern $scan_synchronizer_stages {
    if {[string match $pattern [plain_name $inst]]} {
      dict set stages [$inst getName] 1
    }
  }
}
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {root flops} $domains {
  lassign [dict get $scan_clock_chains $root] first last
  set count [expr {$last - $first + 1}]
  # a video register's output switches with the pixels in every workload, and on run pass10 the scan inputs
  # that video registers drove in the serpentine, with their hold buffers, drew 10.6 uW in every workload, idle
  # included, mostly into u_sched3 and u_sched7; the video registers therefore form one run of their own,
  # set into the other registers' serpentine before the register nearest its last one, which is then the only
  # scan input outside the pipe that a video register drives
  set video [serpentine [lmap inst $flops {expr {[string match u_video.* [$inst getName]] ? $inst : [continue]}}] $band]
  set ordered [serpentine [lmap inst $flops {expr {[string match u_video.* [$inst getName]] ? [continue] : $inst}}] $band]
  if {[llength $video]} {
    lassign [inst_centre [lindex $video end]] last_x last_y
    set nearest 0
    set best ""
    set position 0
    foreach inst $ordered {
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $position
      }
      incr position
    }
    set ordered [concat [lrange $ordered 0 [expr {$nearest - 1}]] $video [lrange $ordered $nearest end]]
  }
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {($total * $index) / $count}]
    set end [expr {($total * ($index + 1)) / $count - 1}]
    set chain [lrange $ordered $start $end]
    # no chain ends on a synchronizer stage, so the last plain flop of the run moves to its end; nor, where
    # the chain has another, on a video register, whose output switches with the pixels in every workload and
    # drove the scan-out port's buffers with them (22 uW in idle, runs/power_tree.rst)
    set plain [lsearch -all -exact [lmap inst $chain {dict exists $stages [$inst getName]}] 0]
    if {![llength $plain]} {
      error "scan: chain [expr {$first + $index}] holds only synchronizer stages"
    }
    set quiet [lmap position $plain {expr {[string match u_video.* [[lindex $chain $position] getName]] ? [continue] : $position}}]
    set tail [lindex [expr {[llength $quiet] ? $quiet : $plain}] end]
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    dict set chains [expr {$first + $index}] $chain
  }
}

# stitch
set unnamed 0
dict for {number chain} $chains {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${number}_[incr unnamed]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$number\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    # remove_buffers can leave the port's net carrying functional loads, such as a shared tie net, and a net
    # that keeps the port's name would be joined to the port again in a written netlist
    if {[$old getName] eq [$output getName] && ![$old rename "scan_released_$number"]} {
      error "scan: the net of [$output getName] cannot be renamed"
    }
    remove_dangling $old
  }
  $output connect $previous
  buffer_port $output
  buffer_port [$block findBTerm "scan_in\[$number\]"]
  utl::report "scan: chain $number holds [llength $chain] flops"
}
set scan_chain_total [dict size $chains]
