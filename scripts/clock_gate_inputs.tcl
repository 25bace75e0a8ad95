# LEVEL=rbe_top NETLIST=build/rbe_top/1_synth.v sta -no_init -exit scripts/clock_gate_inputs.tcl
# Each input named in clock_gate_free_inputs must reach only flops on the free-running clock whose
# own output returns to D, and never the enable of a clock gate.

set level $::env(LEVEL)
source flow/$level/config.tcl
source flow/scripts/platform.tcl
set netlist $::env(NETLIST)

foreach lib [concat $lib_files(slow) $sram_libs] {
  read_liberty $lib
}
if {[llength $blackbox_modules]} {
  read_verilog [file join [file dirname $netlist] 1_synth_blackboxes.v]
}
read_verilog $netlist
link_design $design
if {![llength [get_cells -quiet *]]} {
  error "clock_gate_inputs: $design of $netlist has no cells"
}

proc gate_cell {cell} {
  string match ICG* [get_property $cell ref_name]
}

proc flop_cell {cell} {
  regexp {^(SDF|DFF|ASYNC_DFF)\w+_ASAP7_75t_} [get_property $cell ref_name]
}

# gates and the flops on their clocks
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gated_flops 0
foreach gate $gates {
  set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  foreach load [get_pins -quiet -of_objects $clock_net -filter "direction == input"] {
    if {[flop_cell [get_cells -of_objects $load]]} {
      incr gated_flops
    }
  }
}
puts "clock_gate_inputs: $netlist has [llength $gates] clock gates on $gated_flops flops"

set failures 0
proc fail {message} {
  puts "clock_gate_inputs: FAIL: $message"
  incr ::failures
}

foreach name $clock_gate_free_inputs {
  set ports [get_ports -quiet $name]
  if {![llength $ports]} {
    fail "$name is not an input of $design"
    continue
  }
  set registers {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set endpoints [get_fanout -from $port -flat -endpoints_only]
    if {![llength $endpoints]} {
      fail "$port_name reaches no register"
    }
    foreach endpoint $endpoints {
      if {[sta::object_type $endpoint] ne "Pin"} {
        fail "$port_name reaches the output [get_full_name $endpoint] without a register"
        continue
      }
      set cell [get_cells -of_objects $endpoint]
      if {[gate_cell $cell]} {
        fail "$port_name reaches [get_full_name $endpoint], the enable of a clock gate"
      } elseif {[flop_cell $cell]} {
        lappend registers $cell
      } else {
        fail "$port_name reaches [get_full_name $endpoint] of [get_property $cell ref_name], neither a flop nor a gate"
      }
    }
  }

  # clock and hold loop of each reached flop
  set registers [lsort -unique $registers]
  foreach cell $registers {
    set cell_name [get_full_name $cell]
    set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    foreach driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"] {
      if {[gate_cell [get_cells -of_objects $driver]]} {
        fail "$cell_name, reached by $name, is clocked by the gate [get_full_name $driver]"
      }
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[lsearch -exact [get_fanout -from $output -flat -endpoints_only] $data] < 0} {
      fail "$cell_name, reached by $name, has no path from its output to D"
    }
  }
  puts "clock_gate_inputs: $name ([llength $ports] bits) reaches [llength $registers] flops"
}

if {$failures} {
  puts "clock_gate_inputs: FAIL, $failures findings"
  exit 1
}
puts "clock_gate_inputs: PASS"
