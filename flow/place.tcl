source flow/pnr_setup.tcl

read_stage_db 2_floorplan.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set failures {}

# constraints
# A constraint that matches nothing only warns in OpenSTA, so the warnings are counted here.
utl::teeStringBegin
foreach sdc $sdc_file {
  read_sdc $sdc
}
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {(not found|matched no|no .* matched)} $sdc_log]
if { $unmatched > 0 } {
  lappend failures "$unmatched constraints match nothing"
}

utl::teeStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if { [string trim $setup_log] != "" } {
  lappend failures "check_setup reports problems"
}

# unconstrained endpoints
# check_setup also lists endpoints that nothing reaches: the open SI pins of unstitched chains and
# partition pins whose timing model has no arc. Only an endpoint that a path reaches without a
# requirement counts.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [utl::teeStringEnd]
set unconstrained {}
foreach line [split $endpoint_log "\n"] {
  if { ![regexp {^  (\S+)$} $line -> name] } {
    continue
  }
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  set endpoint [get_pins -quiet $pattern]
  if { $endpoint == {} } {
    set endpoint [get_ports -quiet $name]
  } elseif { [get_nets -quiet -of_objects $endpoint] == {} } {
    continue
  }
  if { $endpoint == {} || [find_timing_paths -to $endpoint -unconstrained -path_delay max] != {} } {
    lappend unconstrained $name
  }
}
if { $unconstrained != {} } {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# routing layers
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use $dont_use_cells

# ports
# A partition's ports get one buffer each at the pin, so the top sees a single small load or
# driver per pin, whatever the fanout inside. The top buffers its inputs only.
if { $port_buffering == "inputs" } {
  buffer_ports -inputs -buffer_cell $port_buffer
} elseif { $port_buffering } {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}

# anchored registers
# A register that feeds registers all along the column stands at a place of the settings' choosing,
# so that none of its paths is longer than half the column. It is held there through global
# placement and then legalized with the rest.
set anchored {}
if { [info exists placement_anchors] } {
  set dbu [$block getDbUnitsPerMicron]
  foreach anchor $placement_anchors {
    lassign $anchor pattern x y
    set found 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] } {
        $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
        $inst setPlacementStatus FIRM
        lappend anchored $inst
        incr found
      }
    }
    if { $found == 0 } {
      lappend failures "placement anchor $pattern matches no instance"
    }
    puts "placement anchor $pattern: $found instances at $x $y"
  }
}

# global placement
set placement_modes {-timing_driven}
if { $place_routability_driven } {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# scan chains and their enable
source flow/scan_stitch.tcl
source flow/scan_enable.tcl
estimate_parasitics -placement

# electrical repair
repair_design
estimate_parasitics -placement

# detailed placement
set_placement_padding -global -left 0 -right 0
legalize_serial 1
if { [catch { check_placement -verbose -report_file_name $report_dir/3_place_violations.rpt } message] } {
  lappend failures "check_placement: $message"
}
estimate_parasitics -placement

# supplies of the cells added here
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "grid of $net: $message"
  }
}

# macro legality
set core [$block getCoreArea]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  if { [$box xMin] % $site_step != 0 } {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 5 -digits 1

# ready inputs, whose select loads must act within the cycle
foreach port $ready_inputs {
  report_checks -from [get_ports $port] -path_delay max -format end -digits 1
}
report_checks -from [get_ports $ready_inputs] -path_delay max -group_path_count 4 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/3_place_ready.rpt
report_design_area
set worst_slack [sta::worst_slack_cmd max]
puts "worst slack at placement: [format %.1f [sta::time_sta_ui $worst_slack]] ps, target $worst_slack_target ps"

write_stage_db 3_place.odb
write_def $build_dir/3_place.def

if { $failures != {} } {
  foreach failure $failures {
    puts "placement check failed: $failure"
  }
  utl::error FLW 301 "[llength $failures] placement checks failed"
}
