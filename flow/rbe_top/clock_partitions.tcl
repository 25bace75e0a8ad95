# partition clock pins
# Sourced by the clock tree step after the register tree is built, with the partitions' clock pins
# off the tree. The partition's registers are clocked its insertion delay after its pin, so each
# pin is fed from the tree net whose arrival lies that far ahead of the top registers in the
# partition's row. The nets are searched near the pin first, so that the new wire stays short.

set partition_search_radius 40.0
set partition_buffer_delay 30e-12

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
  set target [expr { $row_arrival - $insertion - $partition_buffer_delay }]

  # the tree net nearest in arrival, searched outward from the pin
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  for { set radius $partition_search_radius } { $best == "NULL" } { set radius [expr { 2 * $radius }] } {
    foreach candidate [dict get $tree_nets $clock] {
      lassign $candidate net time x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      if { $distance > $radius } {
        continue
      }
      set error [expr { abs($time - $target) }]
      if { $best == "NULL" || $error < $best_error } {
        set best $net
        set best_error $error
        set best_time $time
        set best_x $x
        set best_y $y
      }
    }
    if { $radius > 2000 } {
      utl::error FLW 422 "no $clock tree net for [$partition getName]"
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$index]
  set net [odb::dbNet_create $block clknet_partition_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr { round(($best_x + $pin_x) / 2) }] [expr { round(($best_y + $pin_y) / 2) }]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: row registers %.1f ps, insertion %.1f ps, fed from %s at %.1f ps (target %.1f)" \
    [$partition getName] $pin_name [expr { $row_arrival * 1e12 }] [expr { $insertion * 1e12 }] \
    [$best getName] [expr { $best_time * 1e12 }] [expr { $target * 1e12 }]]
  incr index
}
estimate_parasitics -placement
