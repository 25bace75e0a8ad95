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
set region_members [dict create]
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
  dict lappend region_members $best [list $iterm $x $y]
}

# leaf buffers
# Within a region the pins are taken in bands and in order along each band, and every
# scan_enable_leaf_size of them get a buffer of their own at their middle, so that no net of the
# tree drives more than that many pins, as placed or as routed.
set leaf_master [[ord::get_db] findMaster $scan_enable_leaf_buffer]
set region_loads [dict create]
set leaves 0
dict for {name members} $region_members {
  set keyed {}
  foreach member $members {
    lassign $member iterm x y
    set band [expr { int($y / 4.32) }]
    lappend keyed [list [expr { $band * 100000.0 + ($band % 2 ? 1000.0 - $x : $x) }] $member]
  }
  set ordered [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  for { set first 0 } { $first < [llength $ordered] } { incr first $scan_enable_leaf_size } {
    set chunk [lrange $ordered $first [expr { $first + $scan_enable_leaf_size - 1 }]]
    set x 0.0
    set y 0.0
    foreach member $chunk {
      set x [expr { $x + [lindex $member 1] / [llength $chunk] }]
      set y [expr { $y + [lindex $member 2] / [llength $chunk] }]
    }
    set leaf [odb::dbInst_create $block $leaf_master scan_enable_${name}_leaf$leaves]
    [$leaf findITerm A] connect [dict get $region_nets $name]
    set net [odb::dbNet_create $block scan_enable_net_${name}_leaf$leaves]
    [$leaf findITerm Y] connect $net
    $leaf setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $leaf setPlacementStatus PLACED
    foreach member $chunk {
      [lindex $member 0] connect $net
    }
    incr leaves
  }
  dict set region_loads $name [llength $members]
}
foreach region $scan_enable_regions {
  set name [lindex $region 0]
  set count [expr { [dict exists $region_loads $name] ? [dict get $region_loads $name] : 0 }]
  puts "scan enable region $name: $count pins"
}
puts "scan enable tree: [llength $scan_enable_regions] region buffers, $leaves leaf buffers, [llength $enable_loads] pins"
