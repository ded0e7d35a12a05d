yosys -import
source flow/settings.tcl
source flow/libraries.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(FLOW_DIR)
set primary_vt [lindex $vt_flavours 0]

# cells and macros as black boxes
set map_libs [flavour_libs $primary_vt $synth_corner]
set all_libs {}
foreach vt $vt_flavours {
  lappend all_libs {*}[flavour_libs $vt $synth_corner]
}
foreach lib $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set blackboxes {}
foreach macro $macro_masters {
  read_liberty -overwrite -lib $lib_dir/$macro.lib
  lappend blackboxes --blackboxed-module $macro
}

# rtl
set slang_args [list --top $top -j $thread_count -D SYNTHESIS --ignore-assertions {*}$blackboxes]
foreach dir [split [string trim $::env(RTL_INCLUDES)]] {
  if {$dir ne ""} { lappend slang_args -I $dir }
}
foreach define [split [string trim $::env(RTL_DEFINES)]] {
  if {$define ne ""} { lappend slang_args -D $define }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# register arrays
# every memory of the rtl is a register array (the SRAMs are black boxes); mapped to flops before the memory
# passes, each flop keeps its bit's index, whereas those passes drop constant lanes and number the rest
# from 0, so that the sign-off comparison with the rtl paired config_q[n][4] with the rtl's bit 5
yosys proc
yosys flatten
memory_collect
memory_map

# generic synthesis
# the coarse and fine steps of yosys's synth script, without state-machine recoding and with every
# optimization that rests on don't-care values left out (-keepdc): recoding renamed the packet buffer's
# grant register, and x-initialized flops with a constant next state (the decimate flags of units 4 and 5,
# each sink's stage-mask bit 0) were replaced by constants, so that signoff's comparison with the rtl found
# 1,861 registers fed by them differing; each flop now stays, so that every register has its partner
yosys check
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
hierarchy -check

# reset folded into the enable
# clockgate gates only flops whose enable holds their whole next state, so a flop whose synchronous reset
# overrides its enable ($_SDFFE_) kept its clock on every edge of its branch. Each is recast with the reset
# folded into the enable ($_SDFFCE_, enabled on enable or reset), which gives the same next state in every
# cycle, so that it takes a register gate like the rest; opt_clean joins the copies of each new enable
set flop_types {
  $_DFF_P_ $_DFFE_PP_ $_DFFE_PN_ $_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_
  $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0P_ $_SDFFCE_PP1P_
  $_SDFFCE_PN0N_ $_SDFFCE_PN1N_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_
}
set legalize_args {}
foreach type $flop_types {
  lappend legalize_args -cell $type 01
}
yosys stat
dfflegalize {*}$legalize_args
opt_merge -share_all {t:$_OR_} {t:$_ORNOT_} {t:$_AND_} {t:$_ANDNOT_} {t:$_NOT_} {t:$_NOR_} {t:$_NAND_}
opt_clean
yosys stat

# register clock gates
# the test enable is tied low here and joined to scan_en when the flops are swapped for scan flops
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
opt_clean

# keep register names
# flops take the name of the net they drive, so netlists and proofs can match them to the rtl; no purge runs
# before this, or a register that drives a port would take the port's name
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [lsearch -all -inline $map_libs *SEQ*] 0] {*}$dont_use_args
opt -keepdc

# logic
# abc is given one merged library, since it loses cells when it merges several itself
setundef -zero
set merged_lib $out_dir/1_synth_merged.lib
set stream [open $merged_lib w]
set header_done 0
foreach lib [lsearch -all -inline -not $map_libs *SEQ*] {
  set text [expr {[file extension $lib] eq ".gz" ? [exec gzip -dc $lib] : [exec cat $lib]}]
  set first_cell [lindex [regexp -inline -indices -line {^\s*cell\s*\(} $text] 0 0]
  set last_brace [string last "\}" $text]
  if {!$header_done} {
    puts $stream [string range $text 0 [expr {$first_cell - 1}]]
    set header_done 1
  }
  puts $stream [string range $text $first_cell [expr {$last_brace - 1}]]
}
puts $stream "\}"
close $stream
# the mapping balances for delay, since abc's own script turns the adders into ripple chains once the target
# seems met; the target is the core path budget less clock-to-output and setup
set abc_script "+strash;&get,-n;&st;&if,-g,-K,6;&synch2;&nf,{D};&put;buffer,-c;upsize,{D};dnsize,{D}"
set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $port_driver_cell"
puts $stream "set_load $port_load_ff"
close $stream
abc -liberty $merged_lib {*}$dont_use_args -constr $constraint_file -D $abc_delay_target_ps -script $abc_script
splitnets
opt_clean -purge

# constants and pass-through wires
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$pass_buffer_cell
opt_clean -purge

# reports and netlist
tee -o $out_dir/1_synth_check.rpt check
check -assert -mapped
set stat_libs {}
foreach lib [concat $all_libs [lmap macro $macro_masters {string cat $lib_dir/$macro.lib}]] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/1_synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.partial
exec mv $out_dir/1_synth.v.partial $out_dir/1_synth.v
