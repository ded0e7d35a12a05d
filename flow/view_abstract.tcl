source flow/common.tcl
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set report_dir $::env(VIEW_REPORTS)
read_db $final_dir/6_final.odb
set block [ord::get_db_block]

# abstract as openroad writes it, finished by flow/abstract_lef.py
write_abstract_lef -bloat_occupied_layers $report_dir/abstract_raw.lef

# shapes that the abstract lacks: the supply straps on the chip grid's layers and the spacing of each layer
set stream [open $report_dir/abstract_shapes.tsv w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M8 M9}} {
        continue
      }
      puts $stream [join [list strap $net [$layer getName] \
        [to_um [$wire xMin]] [to_um [$wire yMin]] [to_um [$wire xMax]] [to_um [$wire yMax]]] \t]
    }
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $stream [join [list spacing [$layer getName] [to_um [$layer getSpacing]]] \t]
  }
}
close $stream

# pin placement as routed, the output of the pin order
set die [$block getDieArea]
set stream [open $views_dir/devonport_aud_pins.tsv w]
puts $stream [join {port direction edge layer x_um y_um} \t]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      puts $stream [join [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] [to_um $x] [to_um $y]] \t]
    }
  }
}
close $stream

# netlists: as routed with every cell and the supplies, and without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $views_dir/devonport_aud_physical.v
write_verilog -remove_cells $physical $views_dir/devonport_aud.v
utl::report "views: abstract, pins and netlists written, [llength $physical] physical-only masters left out of devonport_aud.v"
