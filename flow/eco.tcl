source flow/pnr_setup.tcl

# routed ECO
# The last electrical and hold misses are found on the extracted routed layout and mended in
# place: repair on extracted wires, new and resized cells legalized with every other cell locked,
# the changed nets' wires removed and routed again in their guides, and the fill put back. The
# nets named by the router's last markers are routed again too. Everything else keeps its place
# and its wiring. The partition's first closure build left one scan-chain pin over the slew limit
# after extraction (331.3 ps against 320), which the flow's repair, on global-route wires, had
# not seen.
# margins: slew and capacitance in percent of the limits, hold in ps
foreach {name value} {eco_slew_margin 10 eco_cap_margin 10 eco_hold_margin 5} {
  if { ![info exists $name] } {
    set $name $value
  }
}
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
foreach sdc $sdc_file {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc eco_extract { name } {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

proc eco_report { stage } {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]
    puts [format "routed ECO %s %s: setup WNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner $setup $hold $hold_total]
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "routed ECO $stage: $slew slew and $cap capacitance violations"
  return [list $slew $cap]
}

# misses on the extracted layout
eco_extract 5_3_eco_before
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_electrical_before.rpt
lassign [eco_report before] slew_before cap_before

# nets of the router's last markers
set marker_nets {}
if { [file exists $report_dir/5_2_route_drc.rpt] } {
  set report [open $report_dir/5_2_route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      dict set marker_nets $name $net
    }
  }
  close $report
}

# pins of every net before the repair, to find the nets that it changes
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $places
}

set pins_before [net_pins]
set places_before [cell_places]

# repair on extracted wires
# The slew and capacitance margins leave room for the new wires, whose estimates are from
# placement until the next extraction. Hold is repaired at both corners with the flow's margin
# only where it misses.
# The routed database holds no global route, so global routing is run once on the layout as it
# is, for the incremental round to start from; its guides serve the nets routed again.
remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set hold_misses 0
foreach corner {slow fast} {
  if { [sta::worst_slack_scene [sta::find_scene $corner] min] < 0 } {
    incr hold_misses
  }
}
if { $hold_misses > 0 } {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_gate_cloning -verbose
}

# legalization of the new and resized cells only
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places_before $name] && [dict get $places_before $name] eq
       [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# the changed nets lose their wires
set pins_after [net_pins]
set rerouted 0
set reroute_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name] }]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if { [dict get $places_before $inst_name] ne [list [[$iterm getInst] getLocation] \
             [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getOrient]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed || [dict exists $marker_nets $name] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set reroute_nets $name 1
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $places_before [$inst getName]] } {
    incr added
  }
}
puts "routed ECO: $added cells added, $locked cells kept in place, $rerouted nets routed again"
global_route -end_incremental

# The router routes every net that has guides, and the database keeps the guides of the
# first routing: only the nets to be routed again keep theirs, and the rest keep their wires.
set kept 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $reroute_nets [$net getName]] && [$net getWire] != "NULL" } {
    $net clearGuides
    incr kept
  }
}
puts "routed ECO: $kept nets keep their wires"

# routing, fill and supplies
set_routing_layers -signal M2-$top_routing_layer
detailed_route \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set filler_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $filler_masters
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 561 "$unconnected supply pins unconnected after the routed ECO"
}
check_placement -verbose -report_file_name $report_dir/5_3_eco_placement.rpt

# misses after the ECO, on the layout extracted again
eco_extract 5_3_eco_after
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_3_eco_electrical_after.rpt
eco_report after

write_stage_db 5_3_eco.odb

set markers 0
if { [file exists $report_dir/5_3_eco_drc.rpt] } {
  set report [open $report_dir/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "routed ECO: $markers markers"
