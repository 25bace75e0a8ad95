set m4_track_offset 0.012
set m5_track_offset 0.012
set track_pitch 0.048
set pin_length 0.24

proc snap { value offset } {
  return [expr { $offset + round(($value - $offset) / $::track_pitch) * $::track_pitch }]
}

proc place_port_pin { term edge position } {
  set inset [expr { $::pin_length / 2 }]
  switch $edge {
    west  { set location [list $inset [snap $position $::m4_track_offset]] }
    east  { set location [list [expr { $::die_width - $inset }] [snap $position $::m4_track_offset]] }
    south { set location [list [snap $position $::m5_track_offset] $inset] }
  }
  if { $edge == "south" } {
    set layer M5
    set size [list 0.024 $::pin_length]
  } else {
    set layer M4
    set size [list $::pin_length 0.024]
  }
  place_pin -pin_name $term -layer $layer -location $location -pin_size $size -placed_status
}

# height of a partition pin in the top
proc partition_pin_height { index name } {
  set inst [$::block findInst u_port$index]
  set mterm [[$inst getMaster] findMTerm $name]
  if { $mterm == "NULL" } {
    utl::error FLW 131 "rbe_port has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set origin_y [lindex [$inst getOrigin] 1]
  return [expr { ($origin_y + ([$box yMin] + [$box yMax]) / 2.0) / [$::block getDbUnitsPerMicron] }]
}

# channel ports
# Bit i of port p's bus faces bit i of the same bus on u_port<p>; a bus one bit wide per
# port faces the partition's scalar pin.
set bus_widths {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if { [regexp {^((host|dev)_[a-z_]+)\[(\d+)\]$} $name -> base - index] } {
    dict incr bus_widths $base
  } elseif { [regexp {^(host|dev)_} $name] } {
    dict set bus_widths $name 1
  }
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if { ![regexp {^((host|dev)_[a-z_]+)(\[(\d+)\])?$} $name -> base side - index] } {
    continue
  }
  set width [expr { [dict get $bus_widths $base] / $partition_count }]
  if { $index == "" } {
    set index 0
  }
  set port [expr { $index / $width }]
  set bit [expr { $index % $width }]
  set partition_pin [expr { $width == 1 ? $base : "$base\[$bit\]" }]
  set edge [expr { $side == "host" ? "west" : "east" }]
  place_port_pin $name $edge [partition_pin_height $port $partition_pin]
}

# clock at mid-height, in the channel between u_port3 and u_port4
place_port_pin $clock_pin west [expr { $die_height / 2 }]

# ring, resets and test on the south edge, beneath the west strip first
proc port_terms { names } {
  set terms {}
  foreach name $names {
    set bits {}
    foreach term [$::block getBTerms] {
      set term_name [$term getName]
      if { $term_name == $name } {
        lappend bits [list 0 $term_name]
      } elseif { [regexp {^(.*)\[(\d+)\]$} $term_name -> base index] && $base == $name } {
        lappend bits [list $index $term_name]
      }
    }
    if { $bits == {} } {
      utl::error FLW 132 "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend terms [lindex $bit 1]
    }
  }
  return $terms
}
set position $south_pin_start
foreach group $south_pins {
  foreach term [port_terms $group] {
    place_port_pin $term south $position
    set position [expr { $position + $south_pin_pitch }]
  }
  set position [expr { $position + $pin_group_gap }]
}

foreach term [$block getBTerms] {
  if { [llength [$term getBPins]] == 0 } {
    utl::error FLW 133 "port [$term getName] has no pin"
  }
}
