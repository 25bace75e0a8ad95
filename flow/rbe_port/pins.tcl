set m4_track_offset 0.012
set m5_track_offset 0.012
set track_pitch 0.048

# bits of a port in index order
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
      utl::error FLW 111 "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend terms [lindex $bit 1]
    }
  }
  return $terms
}

proc snap { value offset } {
  return [expr { $offset + round(($value - $offset) / $::track_pitch) * $::track_pitch }]
}

# one edge, groups in order from the low end, stepping over a window kept for another pin
proc place_edge_pins { edge groups start { keep_out {0 0} } } {
  set position $start
  foreach group $groups {
    foreach term [port_terms $group] {
      if { $position > [lindex $keep_out 0] && $position < [lindex $keep_out 1] } {
        set position [lindex $keep_out 1]
      }
      place_port_pin $term $edge $position
      set position [expr { $position + $::pin_pitch }]
    }
    set position [expr { $position + $::pin_group_gap }]
  }
  return $position
}

# pins stand inside the die, their length across the edge
set pin_length 0.24
proc place_port_pin { term edge position } {
  set inset [expr { $::pin_length / 2 }]
  switch $edge {
    west  { set location [list $inset [snap $position $::m4_track_offset]] }
    east  { set location [list [expr { $::die_width - $inset }] [snap $position $::m4_track_offset]] }
    south { set location [list [snap $position $::m5_track_offset] $inset] }
    north { set location [list [snap $position $::m5_track_offset] [expr { $::die_height - $inset }]] }
  }
  if { $edge == "west" || $edge == "east" } {
    set layer M4
    set size [list $::pin_length 0.024]
  } else {
    set layer M5
    set size [list 0.024 $::pin_length]
  }
  place_pin -pin_name $term -layer $layer -location $location -pin_size $size -placed_status
}

# host side and coordinator on the west edge
set west_span 0
foreach group $west_pins {
  set west_span [expr { $west_span + [llength [port_terms $group]] * $pin_pitch + $pin_group_gap }]
}
set clock_keep_out [list [expr { $die_height / 2 - 2 * $pin_pitch }] [expr { $die_height / 2 + 2 * $pin_pitch }]]
place_edge_pins west $west_pins [expr { ($die_height - $west_span) / 2 }] $clock_keep_out
place_port_pin $clock_pin west [expr { $die_height / 2 }]

# device side on the east edge
set east_span 0
foreach group $east_pins {
  set east_span [expr { $east_span + [llength [port_terms $group]] * $pin_pitch + $pin_group_gap }]
}
place_edge_pins east $east_pins [expr { ($die_height - $east_span) / 2 }]

# ring in on the south edge and out on the north edge, bit above bit, so that the ring
# crosses each channel between copies in straight wires
set pitch_saved $pin_pitch
set pin_pitch $ring_pin_pitch
place_edge_pins south [list $south_pins] $ring_pin_start
set ring_out_start [expr { $ring_pin_start + ([llength [port_terms $south_pins]] - [llength [port_terms $north_pins]]) * $ring_pin_pitch }]
place_edge_pins north [list $north_pins] $ring_out_start
set pin_pitch $pitch_saved

foreach term [$block getBTerms] {
  if { [llength [$term getBPins]] == 0 } {
    utl::error FLW 112 "port [$term getName] has no pin"
  }
}
