# partition clock pins
# Sourced by the clock tree step after the register tree is built, with the partitions' clock pins
# off the tree. The partition's registers are clocked its insertion delay after its pin, so each
# pin is fed from the tree net whose arrival lies that far ahead of the top registers in the
# partition's row, counting the buffers and wire of the feed itself.

# The feed is estimated as a chain of tree buffers, one for every feed_segment of distance, each
# with its own delay and the Elmore delay of its wire on M5 (19 ohm and about 0.2 fF a micron).
set feed_segment 120.0
set feed_buffer_delay 25e-12
set feed_wire_rc [expr { 19.0 * 0.2e-15 }]

proc view_insertion { lib_file pin_name } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if { $start < 0 || ![regexp -start $start {timing_type : max_clock_tree_path;[^\}]*?values\("([0-9.eE+-]+)"\)} $text -> value] } {
    utl::error FLW 421 "no max_clock_tree_path for $pin_name in $lib_file"
  }
  return [expr { $value * 1e-12 }]
}

proc slow_arrival { pin_name } {
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  dict for {clock corners} $arrivals {
    dict set found $clock [dict get $corners slow]
  }
  return $found
}

estimate_parasitics -placement
set register_arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

# tree nets and their arrivals, by clock
set tree_nets {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  lassign [$output getAvgXY] found x y
  dict for {clock time} [slow_arrival [$inst getName]/Y] {
    dict lappend tree_nets $clock [list [$output getNet] $time $x $y]
  }
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set partition [$iterm getInst]
  if { [[$partition getMaster] getName] != "rbe_port" } {
    continue
  }
  set pin_name [[$iterm getMTerm] getName]
  set clock [dict get {core_clk core_clk ring_clk ring_clk} $pin_name]
  set box [$partition getBBox]

  # mean arrival of the top registers in the partition's row
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $register_arrivals $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    if { $y >= [$box yMin] && $y <= [$box yMax] } {
      set total [expr { $total + [dict get $corners slow] }]
      incr count
    }
  }
  if { $count == 0 } {
    dict for {pin corners} [dict get $register_arrivals $clock] {
      set total [expr { $total + [dict get $corners slow] }]
      incr count
    }
  }
  set row_arrival [expr { $total / $count }]
  set insertion [view_insertion [dict get $partition_libs slow] $pin_name]
  set target [expr { $row_arrival - $insertion }]

  # the tree net whose arrival, plus the feed to the pin, comes nearest the target
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  foreach candidate [dict get $tree_nets $clock] {
    lassign $candidate net time x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
    set segments [expr { max(1, int(ceil($distance / $feed_segment))) }]
    set length [expr { $distance / $segments }]
    set feed [expr { $segments * ($feed_buffer_delay + 0.5 * $feed_wire_rc * $length * $length) }]
    set error [expr { abs($time + $feed - $target) }]
    if { $best == "NULL" || $error < $best_error } {
      set best $net
      set best_error $error
      set best_time $time
      set best_feed $feed
      set best_segments $segments
      set best_x $x
      set best_y $y
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 422 "no $clock tree net for [$partition getName]"
  }

  # a chain of buffers from that net to the pin, spaced evenly
  set net $best
  for { set segment 1 } { $segment <= $best_segments } { incr segment } {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_${index}_$segment]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_partition_${index}_$segment]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set fraction [expr { ($segment - 0.5) / $best_segments }]
    $buffer setLocation [expr { round($best_x + $fraction * ($pin_x - $best_x)) }] \
      [expr { round($best_y + $fraction * ($pin_y - $best_y)) }]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
  puts [format "%s/%s: row registers %.1f ps, insertion %.1f ps, fed from %s at %.1f ps through %d buffers, about %.1f ps (target %.1f)" \
    [$partition getName] $pin_name [expr { $row_arrival * 1e12 }] [expr { $insertion * 1e12 }] \
    [$best getName] [expr { $best_time * 1e12 }] $best_segments [expr { ($best_time + $best_feed) * 1e12 }] [expr { $target * 1e12 }]]
  incr index
}
estimate_parasitics -placement
