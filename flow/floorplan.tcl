source flow/pnr_setup.tcl

# libraries and netlist
if { [info exists ::env(NETLIST)] } {
  set synth_netlist $::env(NETLIST)
}
foreach lef [concat [list $tech_lef] $cell_lefs $sram_lefs $extra_lefs] {
  read_lef $lef
}
read_slow_libraries
read_verilog $synth_netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# outline and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# scan inputs
# SI stays open until the chains are stitched after placement: a tie net would reach thousands of
# pins, and the early sign-off run accepts undriven scan inputs as unstitched chains.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set opened 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set scan_input [$inst findITerm SI]
  set tie [$scan_input getNet]
  if { $tie != "NULL" && [llength [$tie getBTerms]] == 0 } {
    set driver [$tie getFirstOutput]
    if { $driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      $scan_input disconnect
      incr opened
    }
  }
}
puts "scan inputs left open: $opened"

# clock gates
# In shift the gates must pass the clock, so SE follows the scan enable.
foreach inst [$block getInsts] {
  if { [string match ICGx* [[$inst getMaster] getName]] } {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
}

# ties left without loads
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match TIE* $master_name] } {
    continue
  }
  set net [[$inst findITerm [expr { [string match TIEHI* $master_name] ? "H" : "L" }]] getNet]
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

# constants
# Every tie output gets its own cell next to its load, so that no tie net crosses the block.
set tie_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match TIE* $master_name] } {
    dict set tie_pins $master_name [expr { [string match TIEHI* $master_name] ? "H" : "L" }]
  }
}
dict for {master_name pin} $tie_pins {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$master_name/$pin]
}

# macros
source flow/$level/macros.tcl

# pins
source flow/$level/pins.tcl

# tap cells
# The endcaps are taps as well, so that a short row beside a macro always has a tap at each end.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] \
  -halo_width_y [lindex $macro_row_halo 1]

report_design_area
write_stage_db 2_1_floorplan.odb
