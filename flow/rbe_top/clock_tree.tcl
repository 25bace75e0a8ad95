# top clock trees
# Sourced by the clock tree step in place of the tool's tree, with the partitions' clock pins off
# the root nets. Each clock gets a trunk of equal branches in the west strip, with one tap at the
# centre of each partition row. A tap feeds its partition's pin and one delay line for each strip,
# and the tool builds small trees below the lines and the clock gates. The lines are then cut to
# the stage at which the row's registers are clocked with the partition's port registers.

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_buffer]
set line_master [[ord::get_db] findMaster $clock_line_buffer]
set row_pitch [expr { $partition_height + $partition_channel }]
proc row_bottom { row } {
  return [expr { $::south_strip + $row * $::row_pitch }]
}
proc row_centre { row } {
  return [expr { [row_bottom $row] + $::partition_height / 2 }]
}
proc channel_centre { channel } {
  return [expr { [row_bottom $channel] + $::partition_height + $::partition_channel / 2 }]
}

proc clock_buffer { name master x y input } {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $::dbu) }] [expr { round($y * $::dbu) }]
  $inst setPlacementStatus PLACED
  return $net
}

# repeaters every segment from (x0, y0) to (x1, y1); returns the net that arrives at the far end
proc clock_route { name net x0 y0 x1 y1 } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set segments [expr { max(1, int(ceil($length / $::clock_segment - 1e-6))) }]
  for { set step 1 } { $step < $segments } { incr step } {
    set fraction [expr { double($step) / $segments }]
    set net [clock_buffer ${name}_$step $::trunk_master [expr { $x0 + $fraction * ($x1 - $x0) }] \
      [expr { $y0 + $fraction * ($y1 - $y0) }] $net]
  }
  return $net
}

# a branch point: one buffer for each way, each with its own run of repeaters
proc clock_split { name net x y targets } {
  set arriving {}
  foreach target $targets {
    lassign $target way y1
    set start [clock_buffer ${name}_$way $::trunk_master $x $y $net]
    lappend arriving [clock_route ${name}_${way}_run $start $x $y $x $y1]
  }
  return $arriving
}

# the trunk of one clock from its root net to the eight row taps; the nets that reach the last
# splits, in the channels, are kept for the east strip
proc clock_trunk { clock root_net x } {
  set c3 [channel_centre 3]
  set upper [clock_split ${clock}_c3 $root_net $x $c3 [list [list up [channel_centre 5]] [list down [channel_centre 1]]]]
  set taps {}
  foreach {net channel} [list [lindex $upper 1] 1 [lindex $upper 0] 5] {
    set pair [clock_split ${clock}_c$channel $net $x [channel_centre $channel] \
      [list [list down [channel_centre [expr { $channel - 1 }]]] [list up [channel_centre [expr { $channel + 1 }]]]]]
    foreach {arriving quarter} [list [lindex $pair 0] [expr { $channel - 1 }] [lindex $pair 1] [expr { $channel + 1 }]] {
      dict set ::trunk_channels $clock $quarter $arriving
      set rows [clock_split ${clock}_c$quarter $arriving $x [channel_centre $quarter] \
        [list [list down [row_centre $quarter]] [list up [row_centre [expr { $quarter + 1 }]]]]]
      dict set taps $quarter [clock_buffer ${clock}_tap$quarter $::trunk_master $x [row_centre $quarter] [lindex $rows 0]]
      dict set taps [expr { $quarter + 1 }] [clock_buffer ${clock}_tap[expr { $quarter + 1 }] $::trunk_master $x \
        [row_centre [expr { $quarter + 1 }]] [lindex $rows 1]]
    }
  }
  return $taps
}

# a delay line of line_stages buffers up the strip from the row's lower part; returns the nets of
# its stages, the one that feeds it first as stage 0
proc clock_line { name net x row } {
  set nets [list $net]
  set y0 [expr { [row_bottom $row] + $::clock_line_start }]
  for { set stage 1 } { $stage <= $::clock_line_stages } { incr stage } {
    set net [clock_buffer ${name}_$stage $::line_master [expr { $x + ($stage % 2) * 1.08 }] \
      [expr { $y0 + ($stage - 1) * $::clock_line_pitch }] $net]
    lappend nets $net
  }
  return $nets
}

proc move_loads { from to } {
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# partition targets: mean port register arrival behind each clock pin, from the partition's views
set partition_targets {}
foreach corner {slow fast} {
  set file [open [dict get $partition_clocks $corner]]
  dict for {clock seconds} [read $file] {
    dict set partition_targets $clock $corner $seconds
  }
  close $file
}

# sinks of each clock, off their root nets
# A clock gate whose registers stand in several groups is copied once for each further group that
# holds at least clock_gate_clone_minimum of them, with the same enables, so that no gate's tree
# spans two rows. Each gate then moves to the middle of its registers and joins their group.
proc sink_group { clock x y } {
  set row [expr { max(0, min($::partition_count - 1, int(floor(($y - $::south_strip + $::partition_channel / 2) / $::row_pitch)))) }]
  if { $clock == "ring_clk" } {
    return ring$row
  }
  return [expr { $x < $::die_width / 2 ? "west$row" : "east$row" }]
}

set clock_sinks {}
set clones 0
foreach clock {core_clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      dict lappend clock_sinks $clock [list $iterm [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] 0]
      $iterm disconnect
      continue
    }

    set by_group {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lassign [[$load getInst] getLocation] load_x load_y
        dict lappend by_group [sink_group $clock [expr { $load_x / double($dbu) }] [expr { $load_y / double($dbu) }]] $load
      }
    }
    set groups_by_size [lsort -integer -decreasing -index 1 [lmap {group loads} $by_group { list $group [llength $loads] }]]
    set gates [list $inst]
    set gate_loads [list [dict get $by_group [lindex $groups_by_size 0 0]]]
    foreach entry [lrange $groups_by_size 1 end] {
      lassign $entry group count
      if { $count < $clock_gate_clone_minimum } {
        lset gate_loads 0 [concat [lindex $gate_loads 0] [dict get $by_group $group]]
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$group]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [[[$inst findITerm GCLK] getNet] getName]_$group]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach load [dict get $by_group $group] {
        $load disconnect
        $load connect $clone_net
      }
      lappend gates $clone
      lappend gate_loads [dict get $by_group $group]
      incr clones
    }

    foreach gate $gates loads $gate_loads {
      set x 0.0
      set y 0.0
      foreach load $loads {
        lassign [[$load getInst] getLocation] load_x load_y
        set x [expr { $x + double($load_x) / [llength $loads] }]
        set y [expr { $y + double($load_y) / [llength $loads] }]
      }
      $gate setLocation [expr { round($x) }] [expr { round($y) }]
      $gate setPlacementStatus PLACED
      dict lappend clock_sinks $clock [list [$gate findITerm CLK] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] 1]
    }
    $iterm disconnect
  }
}
puts "clock gates copied for registers in other groups: $clones"

# trunks
set root_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_root [clock_buffer core_clk_root $trunk_master $core_trunk_x [expr { ([$root_pin yMin] + [$root_pin yMax]) / 2.0 / $dbu }] \
  [[$block findBTerm core_clk] getNet]]
set core_taps [clock_trunk core_clk $core_root $core_trunk_x]
set ring_root [clock_buffer ring_clk_root $trunk_master $ring_trunk_x 2.0 [[$block findBTerm ring_clk] getNet]]
set ring_root [clock_route ring_clk_rise $ring_root $ring_trunk_x 2.0 $ring_trunk_x [channel_centre 3]]
set ring_taps [clock_trunk ring_clk $ring_root $ring_trunk_x]

# partition feeds and the lines of each row
# A group is one strip of one row, or the top's ring registers at the south end.
set east_x [expr { $die_width - $east_strip / 2 }]
set groups {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set partition [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr { $pin_x / double($dbu) }]
  set pin_y [expr { $pin_y / double($dbu) }]
  set row [expr { int(($pin_y - $south_strip) / $row_pitch) }]
  if { $pin_name == "core_clk" } {
    set net [clock_buffer core_clk_partition$row $trunk_master [expr { $pin_x - 1.0 }] $pin_y [dict get $core_taps $row]]
  } else {
    set feed_y [expr { [row_bottom $row] - $partition_channel / 4 }]
    set net [clock_route ring_clk_feed${row}_down [dict get $ring_taps $row] $ring_trunk_x [row_centre $row] $ring_trunk_x $feed_y]
    set net [clock_buffer ring_clk_feed${row}_turn $trunk_master $ring_trunk_x $feed_y $net]
    set net [clock_route ring_clk_feed${row}_along $net $ring_trunk_x $feed_y [expr { $pin_x - 1.0 }] $feed_y]
    set net [clock_buffer ring_clk_partition$row $trunk_master [expr { $pin_x - 1.0 }] $feed_y $net]
  }
  $iterm connect $net
  dict set partition_pins $pin_name $row [[$iterm getInst] getName]/$pin_name
}
for { set row 0 } { $row < $partition_count } { incr row } {
  set tap [dict get $core_taps $row]
  dict set groups west$row [dict create clock core_clk row $row stages [clock_line core_clk_west$row $tap $west_line_x $row]]
}
dict for {quarter arriving} [dict get $trunk_channels core_clk] {
  set channel_y [channel_centre $quarter]
  set net [clock_buffer core_clk_c${quarter}_east $trunk_master $core_trunk_x $channel_y $arriving]
  set net [clock_route core_clk_c${quarter}_east_run $net $core_trunk_x $channel_y $east_x $channel_y]
  set rows [clock_split core_clk_east_c$quarter $net $east_x $channel_y \
    [list [list down [row_centre $quarter]] [list up [row_centre [expr { $quarter + 1 }]]]]]
  foreach row [list $quarter [expr { $quarter + 1 }]] net $rows {
    set tap [clock_buffer core_clk_east_tap$row $trunk_master $east_x [row_centre $row] $net]
    dict set groups east$row [dict create clock core_clk row $row stages [clock_line core_clk_east$row $tap $east_line_x $row]]
  }
}
# sinks into groups: by row and strip for core_clk, by row for ring_clk
set group_sinks {}
foreach {clock sinks} $clock_sinks {
  foreach sink $sinks {
    lassign $sink iterm x y gate
    set group [sink_group $clock $x $y]
    if { ![dict exists $groups $group] } {
      regexp {(\d+)$} $group -> row
      dict set groups $group [dict create clock ring_clk row $row \
        stages [clock_line ring_clk_$group [dict get $ring_taps $row] $ring_line_x $row]]
    }
    dict lappend group_sinks $group $sink
  }
}

# first cut: the registers at the line's middle stage, the clock gates one stage later on a branch
set line_end {}
set gate_stage {}
set branch_nets {}
# a branch buffer of the stage with room for one more gate
proc branch_net { group stage } {
  set key [list $group $stage]
  if { [dict exists $::branch_nets $key] } {
    foreach net [dict get $::branch_nets $key] {
      if { [llength [$net getITerms]] - 1 < $::clock_gates_per_branch } {
        return $net
      }
    }
  }
  set stage_net [lindex [dict get $::groups $group stages] $stage]
  set driver [[$stage_net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set index [expr { [dict exists $::branch_nets $key] ? [llength [dict get $::branch_nets $key]] : 0 }]
  set net [clock_buffer [$driver getName]_gates$index $::trunk_master \
    [expr { $x / double($::dbu) - 1.08 }] [expr { $y / double($::dbu) + 0.27 * $index }] $stage_net]
  dict lappend ::branch_nets $key $net
  return $net
}
set leaf_nets {}
dict for {group sinks} $group_sinks {
  set stages [dict get $groups $group stages]
  set first_stage [expr { [string match east* $group] ? $clock_line_first_east : $clock_line_first }]
  set leaf [odb::dbNet_create $block clknet_${group}_leaf]
  $leaf setSigType CLOCK
  set end_net [lindex $stages $first_stage]
  dict set line_end $group $first_stage
  foreach sink $sinks {
    lassign $sink iterm x y gate
    if { $gate } {
      set stage [expr { min($first_stage + 1, $clock_line_stages) }]
      $iterm connect [branch_net $group $stage]
      dict set gate_stage [[$iterm getInst] getName] [list $group $stage]
      lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    } else {
      $iterm connect $leaf
    }
  }
  # the leaf net hangs on its stage through a buffer of its own, so a later cut moves one pin
  set driver [odb::dbInst_create $block $trunk_master clkbuf_${group}_leaf]
  [$driver findITerm A] connect $end_net
  [$driver findITerm Y] connect $leaf
  lassign [[[$end_net getFirstOutput] getInst] getLocation] x y
  $driver setLocation [expr { $x + round(2.16 * $dbu) }] $y
  $driver setPlacementStatus PLACED
  dict set groups $group leaf_driver $driver
  lappend leaf_nets [$leaf getName]
}
dict for {group sinks} $group_sinks {
  set gates 0
  foreach sink $sinks {
    incr gates [lindex $sink 3]
  }
  puts [format "clock group %s: %d registers, %d clock gates" $group [expr { [llength $sinks] - $gates }] $gates]
}
puts "clock trunks built: [llength [dict keys $groups]] groups, [llength $leaf_nets] nets for the small trees"

# small trees below the lines and the clock gates
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $cts_buffer -buf_list $cts_buffer \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

# line cuts
# The registers of a group, ungated and behind each gate, are measured at both corners. Each line is
# cut at the stage that brings its ungated registers nearest the partition's port registers, and
# each gate moves to the stage that brings its registers nearest the ungated ones.
proc corner_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}
proc stage_arrival { group stage corner } {
  set net [lindex [dict get $::groups $group stages] $stage]
  set driver [$net getFirstOutput]
  set pin [sta::find_pin [[$driver getInst] getName]/Y]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] [dict get $::groups $group clock] $corner]
}
proc pin_arrival { name clock corner } {
  set pin [sta::find_pin $name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
}

proc gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return [[$driver getInst] getName]
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

for { set round 1 } { $round <= $clock_line_rounds + 1 } { incr round } {
  set apply [expr { $round <= $clock_line_rounds }]
  estimate_parasitics -placement
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] $corners
    }
  }

  # arrivals by group, ungated and by gate
  array unset ungated
  array unset gated
  dict for {group sinks} $group_sinks {
    foreach sink $sinks {
      lassign $sink iterm x y gate
      set inst [$iterm getInst]
      if { !$gate && [dict exists $registers [$inst getName]] } {
        foreach corner {slow fast} {
          lappend ungated($group,$corner) [dict get $registers [$inst getName] $corner]
        }
      }
    }
  }
  dict for {name corners} $registers {
    set gate [gate_of [$block findInst $name]]
    if { $gate != "" } {
      foreach corner {slow fast} {
        lappend gated($gate,$corner) [dict get $corners $corner]
      }
    }
  }

  set moves 0
  dict for {group sinks} $group_sinks {
    set clock [dict get $groups $group clock]
    set row [dict get $groups $group row]
    set end [dict get $line_end $group]
    set has_ungated [info exists ungated($group,slow)]
    foreach corner {slow fast} {
      set group_target($corner) [expr { [pin_arrival [dict get $partition_pins $clock $row] $clock $corner]
                                  + [dict get $partition_targets $clock $corner] }]
      if { $has_ungated } {
        set group_mean($corner) [corner_mean $ungated($group,$corner)]
        set group_below($corner) [expr { $group_mean($corner) - [stage_arrival $group $end $corner] }]
      } else {
        set group_mean($corner) $group_target($corner)
        set group_below($corner) [expr { $group_target($corner) - [stage_arrival $group $end $corner] }]
      }
    }
    puts [format "round %d, %s: stage %d, registers %.1f / %.1f ps, partition %.1f / %.1f ps (slow / fast)" \
      $round $group $end [expr { $group_mean(slow) * 1e12 }] [expr { $group_mean(fast) * 1e12 }] \
      [expr { $group_target(slow) * 1e12 }] [expr { $group_target(fast) * 1e12 }]]

    # the cut with the smaller worst error over both corners
    set best $end
    set best_error 1.0
    for { set stage 0 } { $stage <= $clock_line_stages } { incr stage } {
      set error 0.0
      foreach corner {slow fast} {
        set predicted [expr { [stage_arrival $group $stage $corner] + $group_below($corner) }]
        set error [expr { max($error, abs($predicted - $group_target($corner))) }]
      }
      if { $error < $best_error } {
        set best $stage
        set best_error $error
      }
    }
    if { $apply && $best != $end } {
      set driver [dict get $groups $group leaf_driver]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect [lindex [dict get $groups $group stages] $best]
      dict set line_end $group $best
      incr moves
    }
    foreach corner {slow fast} {
      set group_goal($corner) [expr { [stage_arrival $group $best $corner] + $group_below($corner) }]
    }

    # each gate to the stage that brings its registers to the group's new arrival
    foreach sink $sinks {
      lassign $sink iterm x y gate
      set name [[$iterm getInst] getName]
      if { !$gate || ![info exists gated($name,slow)] } {
        continue
      }
      lassign [dict get $gate_stage $name] gate_group stage
      set gate_best $stage
      set gate_error 1.0
      for { set candidate 0 } { $candidate <= $clock_line_stages } { incr candidate } {
        set error 0.0
        foreach corner {slow fast} {
          set offset [expr { [corner_mean $gated($name,$corner)] - [stage_arrival $group $stage $corner] }]
          set predicted [expr { [stage_arrival $group $candidate $corner] + $offset }]
          set error [expr { max($error, abs($predicted - $group_goal($corner))) }]
        }
        if { $candidate == $stage } {
          set gate_now $error
        }
        if { $error < $gate_error } {
          set gate_best $candidate
          set gate_error $error
        }
      }
      if { $apply && $gate_best != $stage && $gate_error < $gate_now - $clock_gate_move_gain * 1e-12 } {
        $iterm disconnect
        $iterm connect [branch_net $group $gate_best]
        dict set gate_stage $name [list $group $gate_best]
        incr moves
      }
    }
  }
  puts "clock line round $round: $moves cuts and gates moved"
  if { $moves == 0 } {
    break
  }
  if { $round == $clock_line_rounds } {
    utl::warn FLW 431 "clock lines still moving after $clock_line_rounds rounds"
  }
}
estimate_parasitics -placement
