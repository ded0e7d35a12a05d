source flow/settings.tcl
source flow/libraries.tcl
set out_dir $::env(POWER_OUT)

# standard cells of the netlist, less the clock gate, which has its own model
# the flow swaps gates to other threshold flavours and sizes, which share the model under their own names
set wanted {}
set gate_flavours {}
set stream [open $out_dir/masters.txt]
foreach {name type} [read $stream] {
  if {[regexp {^ICGx[0-9p]+_ASAP7_75t_} $name] && ![file exists power/cells/$name.v]} {
    lappend gate_flavours $name
  } elseif {[string match CORE* $type] && ![file exists power/cells/$name.v]} {
    lappend wanted $name
  }
}
close $stream

# functional models from the typical libraries
foreach vt $vt_flavours {
  foreach lib [flavour_libs $vt TT] {
    yosys read_liberty -ignore_miss_func $lib
  }
}
yosys select {*}$wanted
yosys write_verilog -selected -noattr $out_dir/cells.raw.v

# only the pins are traced, since the models' internal nets would double the simulation time
set stream [open $out_dir/cells.raw.v]
set text [read $stream]
close $stream
set lines {}
set state outside
foreach line [split $text \n] {
  if {[regexp {^module \S+\((.*)\);$} $line -> names]} {
    set ports [split [string map {" " ""} $names] ,]
    set state ports
  } elseif {[string match endmodule* $line]} {
    if {$state eq "body"} {
      lappend lines "  /*verilator tracing_on*/"
    }
    set state outside
  } elseif {$state eq "ports" && !([regexp {^\s*(?:input|output|inout|wire) (\S+);$} $line -> name] && $name in $ports)} {
    lappend lines "  /*verilator tracing_off*/"
    set state body
  }
  lappend lines $line
}
set gate_file [open power/cells/ICGx1_ASAP7_75t_R.v]
set gate_model [read $gate_file]
close $gate_file
foreach name $gate_flavours {
  lappend lines [string map [list ICGx1_ASAP7_75t_R $name] $gate_model]
}
set stream [open $out_dir/cells.v w]
puts -nonewline $stream [join $lines \n]
close $stream
file delete $out_dir/cells.raw.v

# every cell of the netlist needs a model
set missing {}
foreach name $wanted {
  if {![regexp "\nmodule $name\\(" $text]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "no functional model in the libraries for: $missing"
}
puts "cell models: [llength $wanted] written to $out_dir/cells.v"
