source flow/pnr_setup.tcl

# One corner a session: with several corners loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the top.
set corner slow
if { [info exists ::env(CORNER)] } {
  set corner $::env(CORNER)
}
set source_db 6_final.odb
if { [info exists ::env(ABSTRACT_SOURCE)] } {
  set source_db $::env(ABSTRACT_SOURCE)
}
set routed [expr { $source_db eq "6_final.odb" }]
set clocked [expr { $source_db ne "3_place.odb" }]

read_db $build_dir/$source_db
foreach lib [concat $lib_files($corner) $sram_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# constraints without port drivers
# write_timing_model would count the driving cell of the clock port into every arc, so the
# SDC's set_driving_cell is skipped while the views are written.
if { $clocked } {
  set ::clock_tree_built 1
}
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell { args } {}
foreach sdc $sdc_file {
  read_sdc $sdc
}
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

# parasitics
# Once the tree is built the arcs include it, so the clock is propagated from the pin. Views from
# the global-route database estimate the wires from placement.
if { $routed } {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
if { $clocked } {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}

# mean clock arrival of the port registers behind each clock pin, which the top's tree matches
if { $clocked } {
  source flow/port_registers.tcl
  set port_clock {}
  dict for {clock registers} [port_register_arrivals [port_registers [ord::get_db_block]]] {
    set times [dict values $registers]
    dict set port_clock $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  set file [open $build_dir/${design}_$corner.clock w]
  puts $file $port_clock
  close $file
  puts "port register arrival at $corner: $port_clock"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# input slew limit
# write_timing_model gives the input pins no max_transition, so the top's repair left up to 693 ps
# of slew at the partition's inputs, and flat timing then missed setup inside the partition by
# 106.0 ps: the first input cell took 324 ps where the partition was closed with a BUFx2 edge. Each
# data input of the views gets a limit of view_input_slew ps, which the top's repair then keeps
# and its sign-off checks. The clock pins keep the clock slew limit of the sign-off.
if { ![info exists view_input_slew] } {
  set view_input_slew 150.0
}
proc limit_input_slew { path slew_ps skip_pins } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set scale ""
  foreach line $lines {
    if { [regexp {time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit] } {
      set scale [expr { $unit eq "ps" ? 1.0 : 1e-3 }]
      break
    }
  }
  if { $scale eq "" } {
    utl::error FLW 611 "no time unit found in $path"
  }
  set limit [format %.4g [expr { $slew_ps * $scale }]]
  set out {}
  set group ""
  set limited 0
  foreach line $lines {
    if { [regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name] } {
      set group [regsub {\[.*$} $name {}]
    }
    lappend out $line
    if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $group ni $skip_pins } {
      lappend out "${indent}max_transition : $limit;"
      incr limited
    }
  }
  if { $limited == 0 } {
    utl::error FLW 612 "no input pin found in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  return $limited
}
set clock_pins [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set limited [limit_input_slew $build_dir/${design}_$corner.lib $view_input_slew $clock_pins]
puts "view input slew limit: $view_input_slew ps on $limited input groups, clock pins $clock_pins left to the clock limit"
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
