# LEVEL=rbe_port [CHECK_DB=database] openroad -exit scripts/check_floorplan.tcl
source flow/pnr_setup.tcl
source flow/$level/check_settings.tcl

set database $build_dir/3_place.odb
if { [info exists ::env(CHECK_DB)] } {
  set database $::env(CHECK_DB)
}
if { ![file exists $database] } {
  utl::error FLW 401 "check_floorplan: $database does not exist"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set results {}
proc check { name passed detail } {
  lappend ::results [list $name [expr { $passed ? "PASS" : "FAIL" }] $detail]
}
proc microns { value } {
  return [expr { $value / double($::dbu) }]
}
proc area_of { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + [area_of $master] }]
  } elseif { [string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]] } {
    set tap_area [expr { $tap_area + [area_of $master] }]
  } else {
    lappend cells $inst
    set cell_area [expr { $cell_area + [area_of $master] }]
  }
}

# utilization
# The routed level is predicted from the placed one: the cells grow by the tree and timing repair,
# and every SRAM input takes its hold buffers.
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set sram_inputs 0
foreach inst $macros {
  if { ![string match fake* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
        incr sram_inputs
      }
    }
  }
}
set hold_area [expr { $sram_inputs * $hold_buffers_per_sram_input * [area_of [$db findMaster $hold_buffer]] }]
set placed [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
set predicted {}
foreach growth $expected_growth {
  lappend predicted [expr { 100.0 * ($cell_area * (1 + $growth) + $hold_area + $tap_area + $macro_area) / $core_area }]
}
set blocked 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set blocked [expr { $blocked + ([microns [$box getDX]] + 2 * [lindex $macro_row_halo 0])
                                * ([microns [$box getDY]] + 2 * [lindex $macro_row_halo 1]) }]
}
set free_density [expr { 100.0 * ($cell_area * (1 + [lindex $expected_growth end]) + $hold_area + $tap_area)
                         / ($core_area - $blocked) }]
lassign $utilization_band low high
check utilization [expr { [lindex $predicted 0] >= $low && [lindex $predicted end] <= $high
                          && $free_density <= $free_density_max }] \
  [format "placed %.1f%%, routed %.1f to %.1f%% predicted (band %s to %s%%), cells at most %.1f%% of the free rows (limit %s%%), %d SRAM inputs" \
    $placed [lindex $predicted 0] [lindex $predicted end] $low $high $free_density $free_density_max $sram_inputs]

# keep-outs beside the macros
lassign $macro_row_halo halo_x halo_y
set halo_x [expr { round($halo_x * $dbu) }]
set halo_y [expr { round($halo_y * $dbu) }]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y1 [expr { [$box yMax] + $halo_y }]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
      incr intruders
    }
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if { [$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin]
         && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin] } {
      incr intruders
    }
  }
}
check keep-outs [expr { $intruders == 0 }] "$intruders cells inside macro halos or blockages"

# pin sides
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set type [$term getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set expected ""
  foreach side $pin_sides {
    if { [string match [lindex $side 0] $name] } {
      set expected [lindex $side 1]
      break
    }
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set edge none
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    set edge outside
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  }
  if { $edge != $expected } {
    lappend misplaced "$name on $edge, planned $expected"
  }
}
set clock_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set clock_offset [expr { abs([microns [expr { ([$clock_box yMin] + [$clock_box yMax]) / 2 }]] - [microns [$die dy]] / 2) }]
if { $clock_offset > $clock_pin_tolerance } {
  lappend misplaced "$clock_pin [format %.2f $clock_offset] um off mid-height"
}
check pin-sides [expr { $misplaced == {} }] \
  [expr { $misplaced == {} ? "every port on its planned edge" : [join [lrange $misplaced 0 4] "; "] }]

# macro orientation and position
set wrong {}
foreach entry $macro_plan {
  lassign $entry pattern master_name anchor x orientation
  set found 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      incr found
      if { [$inst getOrient] != $orientation } {
        lappend wrong "[$inst getName] is [$inst getOrient], planned $orientation"
      }
      set box [$inst getBBox]
      set gap [switch $anchor {
        north { expr { [$core yMax] - [$box yMax] } }
        south { expr { [$box yMin] - [$core yMin] } }
        default { expr 0 }
      }]
      if { $gap < 0 || [microns $gap] > $macro_flush_tolerance } {
        lappend wrong "[$inst getName] stands [microns $gap] um off the $anchor edge"
      }
    }
  }
  if { $found != 1 } {
    lappend wrong "$pattern matches $found macros"
  }
}
if { [llength $macros] != [llength $macro_plan] } {
  lappend wrong "[llength $macros] macros placed, [llength $macro_plan] planned"
}
check macros [expr { $wrong == {} }] \
  [expr { $wrong == {} ? "[llength $macros] macros as planned" : [join [lrange $wrong 0 4] "; "] }]

# routing layers
set tech [$db getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set layer_faults {}
if { [$block getMaxRoutingLayer] != $top_level } {
  lappend layer_faults "router limit is level [$block getMaxRoutingLayer], planned $top_routing_layer"
}
foreach term [$block getBTerms] {
  set type [$term getSigType]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set pin_level [[$box getTechLayer] getRoutingLevel]
      if { ($type == "POWER" || $type == "GROUND") && [[$box getTechLayer] getName] != $grid_pin_layer } {
        lappend layer_faults "supply pin [$term getName] on [[$box getTechLayer] getName]"
      } elseif { $type != "POWER" && $type != "GROUND" && $pin_level > $top_level } {
        lappend layer_faults "pin [$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $supply_level } {
        lappend layer_faults "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
check routing-layers [expr { $layer_faults == {} }] \
  [expr { $layer_faults == {} ? "signals up to $top_routing_layer, supplies up to $top_supply_layer, supply pins on $grid_pin_layer" : [join [lsort -unique [lrange $layer_faults 0 4]] "; "] }]

# scan
# The scan enable may reach its pins through the buffers of repair, so each SE is traced back
# through buffers to the port.
set scan_port_net [[$block findBTerm $scan_enable_port] getNet]
proc from_port { net } {
  while { $net != $::scan_port_net } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set flops 0
set scan_flops 0
set plain {}
set loose_enables 0
foreach inst $cells {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [string match SDF* $master_name] } {
    incr flops
    incr scan_flops
    if { ![from_port [[$inst findITerm SE] getNet]] } {
      incr loose_enables
    }
  } elseif { [string match DFF* $master_name] } {
    incr flops
    set exempt 0
    foreach pattern $scan_exempt {
      if { [string match $pattern [$inst getName]] } {
        set exempt 1
      }
    }
    if { !$exempt } {
      lappend plain [$inst getName]
    }
  } elseif { [string match ICG* $master_name] } {
    if { ![from_port [[$inst findITerm SE] getNet]] } {
      incr loose_enables
    }
  }
}
check scan [expr { $scan_flops > 0 && $plain == {} && $loose_enables == 0 }] \
  "$scan_flops of $flops flops are scan flops, [llength $plain] plain flops outside synchronizers, $loose_enables scan enables off $scan_enable_port"

# chains
# Each chain is traced from its scan_in pin through SI and QN, and through the buffers of repair,
# to its scan_out pin.
source flow/scan_common.tcl
set chain_faults {}
set chained 0
set longest 0
set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] "${scan_in_port}\\\[*"]]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [scan_chain_flops $block $chain $chain_limit] ended flops
  set length [llength $flops]
  set clocks [lsort -unique [lmap inst $flops { scan_clock_port [$inst findITerm CLK] }]]
  if { !$ended } {
    lappend chain_faults "chain $chain breaks after $length flops"
  }
  if { $length > $chain_limit } {
    lappend chain_faults "chain $chain holds $length flops"
  }
  if { [llength $clocks] > 1 } {
    lappend chain_faults "chain $chain mixes $clocks"
  }
  incr chained $length
  set longest [expr { max($longest, $length) }]
}
if { $chained != $scan_flops } {
  lappend chain_faults "$chained of $scan_flops scan flops on chains"
}
check chains [expr { $chain_count > 0 && $chain_faults == {} }] \
  [expr { $chain_faults == {} ? "$chain_count chains, $chained flops, longest $longest (limit $chain_limit), one clock each" : [join [lrange $chain_faults 0 4] "; "] }]

# report
set failed 0
foreach result $results {
  puts [format "%-15s %s  %s" {*}$result]
  if { [lindex $result 1] == "FAIL" } {
    incr failed
  }
}
puts "check_floorplan $level: [expr { [llength $results] - $failed }] passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
