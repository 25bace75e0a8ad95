# hold on input ports
# Sourced by the global route step after its repair. An input's minimum delay is zero at the mean
# clock arrival, so a port register clocked at or after the mean needs some 50 to 80 ps on its
# input path, and more once the derates take the early reference against the late capture. The
# repair buffers the port's net at its driver, which also delays the setup-critical selects that
# the ready inputs feed, and it stops there. Here each failing register input gets its own chain
# of hold buffers, sized for the worse corner, where its setup slack leaves room for it. The chain
# goes in front of the first pin on the path that the port's net reaches, so that it delays only
# the paths from that port, and not the selects that meet them at a mux.

set padded 0
set skipped {}

# the cheapest chain, in delay at SS, that covers the need at both corners: some of the largest
# hold buffer and at most one smaller one
proc hold_chain { need_slow need_fast } {
  set cells [lsort -real -index 1 $::input_hold_cells]
  lassign [lindex $cells end] largest largest_slow largest_fast
  set best {}
  set best_delay 1e9
  for { set count 0 } { $count <= 6 } { incr count } {
    foreach extra [concat [list {none 0.0 0.0}] [lrange $cells 0 end-1]] {
      lassign $extra name slow fast
      set total_slow [expr { $count * $largest_slow + $slow }]
      set total_fast [expr { $count * $largest_fast + $fast }]
      if { $total_slow >= $need_slow && $total_fast >= $need_fast && $total_slow < $best_delay } {
        set best [lrepeat $count $largest]
        if { $name != "none" } {
          lappend best $name
        }
        set best_delay $total_slow
      }
    }
  }
  return [list $best $best_delay]
}

# the input pin of the path's first cell, which the port's net reaches; the path's own points give
# it, next after the port
proc port_load_pin { path } {
  set points [get_property $path points]
  if { [llength $points] < 2 } {
    return [get_full_name [get_property $path endpoint]]
  }
  return [get_full_name [get_property [lindex $points 1] pin]]
}

for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -global_routing
  set needs {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set start [get_property $path startpoint]
      if { [get_property $start is_port] != 1 } {
        continue
      }
      set load [port_load_pin $path]
      set need [expr { -[get_property $path slack] + $input_hold_margin }]
      if { ![dict exists $needs $load $corner] || [dict get $needs $load $corner] < $need } {
        dict set needs $load $corner $need
      }
    }
  }

  set count 0
  dict for {end_name need} $needs {
    set need_slow [expr { [dict exists $need slow] ? [dict get $need slow] : 0.0 }]
    set need_fast [expr { [dict exists $need fast] ? [dict get $need fast] : 0.0 }]
    lassign [hold_chain $need_slow $need_fast] chain delay
    set pin [get_pins $end_name]
    if { $chain == {} || [get_property $pin slack_max] < $delay + $input_hold_setup_margin } {
      lappend skipped $end_name
      continue
    }
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name input_hold_$padded -net_name input_hold_net_$padded
      incr padded
    }
    incr count
  }
  puts "input hold, round $round: [dict size $needs] register inputs short, $count padded"
  if { $count == 0 } {
    break
  }
}
puts "input hold: $padded hold buffers, [llength [lsort -unique $skipped]] inputs left for lack of setup slack"
