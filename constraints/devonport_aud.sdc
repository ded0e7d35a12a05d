# mode: SIGNOFF_MODE in sign-off, sdc_mode in the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
}
if {$mode ni {func shift}} {
  error "devonport_aud.sdc: no mode named $mode"
}

# clocks
if {$mode eq "func"} {
  set clk_period 889
  set reg_clk_period 10000
} else {
  set clk_period 5000
  set reg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# the flow sets scan_enable_free to leave scan_en unheld, so that hold repair also sees the shift paths
if {$mode eq "func"} {
  if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    # scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
  }
  # the reset synchronizers are not bypassed in functional operation
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # every scan flop takes its scan input while shifting
  set_case_analysis 1 [get_ports scan_en]
  # both resets bypass their synchronizers in test
  set_case_analysis 1 [get_ports scan_mode]
}

# neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have one typical view, which every corner reads, so their delays take the corner's own speed as
# well as the 10% of a typical-only view: the factor is the kit's own regular-threshold flop (DFFHQNx1, clock
# to QN) against its typical corner over the whole Liberty table, at most 1.59 at SS and at least 0.67 at FF;
# sign-off loads one corner at a time and names its role, while the flow loads the slow and fast corners
# together, where the late factor is the slow corner's and the early one the fast corner's
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set macro_speed {slow {1.59 1.0} typical {1.0 1.0} fast {1.0 0.67}}
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $macro_speed $::env(SIGNOFF_ROLE)]} {
  lassign [dict get $macro_speed $::env(SIGNOFF_ROLE)] macro_late macro_early
} else {
  set macro_late [lindex [dict get $macro_speed slow] 0]
  set macro_early [lindex [dict get $macro_speed fast] 1]
}
set_timing_derate -early -cell_delay [expr {0.90 * $macro_early}] $macro_cells
set_timing_derate -late -cell_delay [expr {1.10 * $macro_late}] $macro_cells
# the view's setup and hold times take the corner's speed too, as the kit's flop's do (DFFHQNx1 setup 10.2 to
# 20.6 ps from TT to SS at one table entry); a fast corner's checks stay at the view's, which bounds them
set macro_check {slow 1.59 typical 1.0 fast 1.0}
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $macro_check $::env(SIGNOFF_ROLE)]} {
  set macro_check_late [dict get $macro_check $::env(SIGNOFF_ROLE)]
  set macro_check_early $macro_check_late
} else {
  set macro_check_late [dict get $macro_check slow]
  set macro_check_early [dict get $macro_check fast]
}
set_timing_derate -late -cell_check $macro_check_late $macro_cells
set_timing_derate -early -cell_check $macro_check_early $macro_cells

# port groups
set rx_inputs [get_ports {rx_data[*] rx_valid rx_last}]
set rx_outputs [get_ports rx_ready]
set tx_inputs [get_ports tx*_ready]
set tx_outputs [get_ports {tx*_data[*] tx*_valid tx*_last}]
set video_inputs [get_ports {vid_in[*]}]
set video_outputs [get_ports {vid_out[*]}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_clk_inputs [get_ports {scan_en scan_mode}]
set scan_clk_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_reg_inputs [get_ports {scan_in[15]}]
set scan_reg_outputs [get_ports {scan_out[15]}]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

if {$mode eq "func"} {
  # packet input
  set_input_delay {*}$clk_outside -max 355 $rx_inputs
  set_input_delay {*}$clk_outside -min 0 $rx_inputs
  set_output_delay {*}$clk_outside -max 355 $rx_outputs
  set_output_delay {*}$clk_outside -min 0 $rx_outputs

  # sinks
  set_input_delay {*}$clk_outside -max 445 $tx_inputs
  set_input_delay {*}$clk_outside -min 0 $tx_inputs
  set_output_delay {*}$clk_outside -max 445 $tx_outputs
  set_output_delay {*}$clk_outside -min 0 $tx_outputs

  # video bus
  set_input_delay {*}$clk_outside -max 400 $video_inputs
  set_input_delay {*}$clk_outside -min 0 $video_inputs
  set_output_delay {*}$clk_outside -max 400 $video_outputs
  set_output_delay {*}$clk_outside -min 0 $video_outputs

  # register port
  set_input_delay {*}$reg_clk_outside -max 4000 $reg_inputs
  set_input_delay {*}$reg_clk_outside -min 0 $reg_inputs
  set_output_delay {*}$reg_clk_outside -max 4000 $reg_outputs
  set_output_delay {*}$reg_clk_outside -min 0 $reg_outputs

  # scan, half the period outside
  set_input_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $scan_clk_inputs
  set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
  set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $scan_clk_outputs
  set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
  set_input_delay {*}$reg_clk_outside -max [expr {$reg_clk_period / 2.0}] $scan_reg_inputs
  set_input_delay {*}$reg_clk_outside -min 0 $scan_reg_inputs
  set_output_delay {*}$reg_clk_outside -max [expr {$reg_clk_period / 2.0}] $scan_reg_outputs
  set_output_delay {*}$reg_clk_outside -min 0 $scan_reg_outputs
} else {
  # every port half the period outside
  set clk_inputs [concat $rx_inputs $tx_inputs $video_inputs $scan_clk_inputs]
  set clk_outputs [concat $rx_outputs $tx_outputs $video_outputs $scan_clk_outputs]
  set reg_clk_inputs [concat $reg_inputs $scan_reg_inputs]
  set reg_clk_outputs [concat $reg_outputs $scan_reg_outputs]
  set_input_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_inputs
  set_input_delay {*}$clk_outside -min 0 $clk_inputs
  set_output_delay {*}$clk_outside -max [expr {$clk_period / 2.0}] $clk_outputs
  set_output_delay {*}$clk_outside -min 0 $clk_outputs
  set_input_delay {*}$reg_clk_outside -max [expr {$reg_clk_period / 2.0}] $reg_clk_inputs
  set_input_delay {*}$reg_clk_outside -min 0 $reg_clk_inputs
  set_output_delay {*}$reg_clk_outside -max [expr {$reg_clk_period / 2.0}] $reg_clk_outputs
  set_output_delay {*}$reg_clk_outside -min 0 $reg_clk_outputs
}

# register port crossing
# request, address, data and direction cross as levels held until the acknowledge returns, behind two-flop
# synchronizers, so one clk period bounds their skew
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
# the two clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the acknowledge and read data return the same way, held until the request falls
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
# no hold relation on the way back either
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# each reset keeps an input delay on its own clock, as the other ports of its domain do, so that the bounds
# below count from the same point
if {$mode eq "func"} {
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  set_input_delay {*}$reg_clk_outside 4000 [get_ports reg_rst_n]
} else {
  set_input_delay {*}$clk_outside [expr {$clk_period / 2.0}] [get_ports rst_n]
  set_input_delay {*}$reg_clk_outside [expr {$reg_clk_period / 2.0}] [get_ports reg_rst_n]
}
# rst_n changes at any time and reaches the logic only through u_rst_sync, or through its bypass in test, so its
# delay is bounded to one clk period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# an asynchronous reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise reaches the logic through u_reg_rst_sync, bounded to one reg_clk period
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period
# and has no hold relation to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
