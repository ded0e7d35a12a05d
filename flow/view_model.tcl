source flow/common.tcl
set corner $::env(VIEW_CORNER)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set report_dir $::env(VIEW_REPORTS)

# one corner a session: with several loaded, the model of the fast corner took the slow clock-to-output
load_final $corner

# functional constraints without the neighbours
# write_timing_model counts a driving cell on the clock port into every arc, and it sets the port delays and
# loads aside anyway, so those four commands are skipped while the SDC is read; the comparison sets its own
set ::clock_tree_built 1
set ::sdc_mode func
set skipped {set_driving_cell set_input_delay set_output_delay set_load}
foreach command $skipped {
  rename $command ::view_$command
  proc $command {args} {}
}
read_sdc $sdc_file
foreach command $skipped {
  rename $command {}
  rename ::view_$command $command
}

# the model as openroad writes it, finished by flow/liberty_model.py
set library devonport_aud_[string tolower $corner]
set raw_model $report_dir/${library}_raw.lib
write_timing_model -library_name $library -cell_name devonport_aud $raw_model

# ports whose paths meet a macro, each port looked at only when some do
proc macro_pins {pins} {
  global macro_masters
  set found {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
set stream [open $report_dir/model_macro_ports_$corner.tsv w]
if {[llength [macro_pins [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]]} {
  foreach port [all_inputs -no_clocks] {
    foreach pin [macro_pins [get_fanout -from $port -endpoints_only -flat]] {
      puts $stream "[get_full_name $port]\tinput\t$pin"
    }
  }
}
if {[llength [macro_pins [get_fanin -to [all_outputs] -startpoints_only -flat]]]} {
  foreach port [all_outputs] {
    foreach pin [macro_pins [get_fanin -to $port -startpoints_only -flat]] {
      puts $stream "[get_full_name $port]\toutput\t$pin"
    }
  }
}
close $stream

# block timing at the ports, as the model sees it
# every port gets a zero delay on its budget's clock at the clock port's edge and the outputs the budget's
# 5 fF, so that setup is the period less the slack and hold the negative slack; the figures are taken with
# the sign-off derates and again without them, which the model leaves out
set_clock_uncertainty 0 [all_clocks]
foreach {ports clock} [list \
    [concat $rx_inputs $tx_inputs $video_inputs $scan_clk_inputs] clk \
    [concat $reg_inputs $scan_reg_inputs] reg_clk] {
  set_input_delay 0 -clock $clock $ports
}
foreach {ports clock} [list \
    [concat $rx_outputs $tx_outputs $video_outputs $scan_clk_outputs] clk \
    [concat $reg_outputs $scan_reg_outputs] reg_clk] {
  set_output_delay 0 -clock $clock $ports
}

# a load set after the first timing update is timed wrongly until the parasitics are read again
# (tx4_data[20] kept its figure at 0 fF when set to 5 fF), so each set_load below is followed by read_spef
set_load $port_load_ff [all_outputs]
read_spef $final_dir/6_final.spef

proc port_figures {stream derate} {
  foreach {ports clock} [list \
      [concat $::rx_inputs $::tx_inputs $::video_inputs $::scan_clk_inputs \
         $::rx_outputs $::tx_outputs $::video_outputs $::scan_clk_outputs] clk \
      [concat $::reg_inputs $::scan_reg_inputs $::reg_outputs $::scan_reg_outputs] reg_clk] {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      set direction [get_property $port direction]
      set late [get_property $port slack_max]
      set early [get_property $port slack_min]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        set late [format %.2f [expr {$period - $late}]]
      } else {
        set late -
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        set early [format %.2f [expr {$direction eq "input" ? -$early : $early}]]
      } else {
        set early -
      }
      puts $stream "[get_full_name $port]\t$direction\t$clock\t$derate\t$late\t$early"
    }
  }
}

set stream [open $report_dir/model_block_$corner.tsv w]
puts $stream "port\tdirection\tclock\tderate\tlate\tearly"
port_figures $stream ocv
unset_timing_derate
port_figures $stream none
close $stream

# clock-to-output at every load of the model's tables
# write_timing_model adds the port driver's own delay at each load to the delay up to the driver, which leaves
# out the wire to the pin (38.7 ps at 5 fF on tx4_data[20] at SS, run second-pass), so the tables are taken from
# the block
set stream [open $raw_model]
set text [read $stream]
close $stream
set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
  foreach value [split $index ,] {
    lappend loads [string trim $value]
  }
}
set stream [open $report_dir/model_outputs_$corner.tsv w]
puts $stream "port\tclock\tload_ff\tlate_rise\tlate_fall\tearly_rise\tearly_fall"
foreach load [lsort -real -unique $loads] {
  set_load $load [all_outputs]
  read_spef $final_dir/6_final.spef
  foreach {ports clock} [list \
      [concat $rx_outputs $tx_outputs $video_outputs $scan_clk_outputs] clk \
      [concat $reg_outputs $scan_reg_outputs] reg_clk] {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      set row [list [get_full_name $port] $clock $load]
      foreach {property late} {slack_max_rise 1 slack_max_fall 1 slack_min_rise 0 slack_min_fall 0} {
        set slack [get_property $port $property]
        lappend row [format %.3f [expr {$late ? $period - $slack : $slack}]]
      }
      puts $stream [join $row \t]
    }
  }
}
close $stream
utl::report "views: $raw_model written, port figures in $report_dir"
