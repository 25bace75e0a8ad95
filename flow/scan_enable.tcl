# scan enable tree
# Sourced by the place step after the chains are stitched. The scan enable reaches every scan flop
# and every clock gate's test enable, several thousand pins over the whole level. It is driven
# through a fixed tree of region buffers, one for each area that the level's settings name, each
# fed from its parent region, and repair then buffers the fanout inside each region. The regions
# follow the floorplan, so no wire of the tree runs across an area that it does not feed.

set dbu [$block getDbUnitsPerMicron]
set enable_master [[ord::get_db] findMaster $scan_enable_buffer]
if { $enable_master == "NULL" } {
  utl::error FLW 330 "no master $scan_enable_buffer"
}

# the net behind the port, past a port buffer
set enable_port [$block findBTerm $scan_enable_port]
if { $enable_port == "NULL" || [$enable_port getNet] == "NULL" } {
  utl::error FLW 331 "no net on $scan_enable_port"
}
set port_net [$enable_port getNet]
set enable_net $port_net
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
    set enable_net [[$inst findITerm Y] getNet]
  }
}
# The placer's repair may already have buffered the net. Its buffers are passed through to the
# pins that they feed and are left without loads, for the global route step to remove: removing
# them here, with the timing graph built, crashes the repair that follows.
set enable_loads {}
set pending [list $enable_net]
while { $pending != {} } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] isCore] } {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}

# region buffers, parents first
set region_nets [dict create root $enable_net]
foreach region $scan_enable_regions {
  lassign $region name parent x y
  if { ![dict exists $region_nets $parent] } {
    utl::error FLW 332 "scan enable region $name comes before its parent $parent"
  }
  set buffer [odb::dbInst_create $block $enable_master scan_enable_$name]
  [$buffer findITerm A] connect [dict get $region_nets $parent]
  set net [odb::dbNet_create $block scan_enable_net_$name]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  dict set region_nets $name $net
}

# each load on the region that holds it, or else the nearest
set region_loads [dict create]
foreach iterm $enable_loads {
  lassign [$iterm getAvgXY] found x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set best ""
  foreach region $scan_enable_regions {
    lassign $region name parent region_x region_y box
    if { $box == {} } {
      continue
    }
    lassign $box xmin ymin xmax ymax
    set outside [expr { max(0, $xmin - $x, $x - $xmax) + max(0, $ymin - $y, $y - $ymax) }]
    set distance [expr { $outside * 1000 + abs($x - $region_x) + abs($y - $region_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $region_nets $best]
  dict incr region_loads $best
}
foreach region $scan_enable_regions {
  set name [lindex $region 0]
  set count [expr { [dict exists $region_loads $name] ? [dict get $region_loads $name] : 0 }]
  puts "scan enable region $name: $count pins"
}
puts "scan enable tree: [llength $scan_enable_regions] region buffers, [llength $enable_loads] pins"
