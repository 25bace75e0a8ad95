# Hold padding with the kit's SLVT hold buffers, within each path's setup room, for the routed ECO
# rounds from the sixth on (flow/eco_close.tcl); the same procedures as the fourth and fifth rounds'
# (flow/eco_vt.tcl, flow/eco_fix.tcl), which keep their own copies so that their stages keep their
# inputs. The caller sets vt_hold_cells, vt_max_chain, vt_hold_margin, vt_setup_margin, dbu,
# eco_hold_index and hold_label.

# chains of hold buffers as {cells, fastest SS, slowest SS, fastest FF}
set hold_choices [list [list {} 0.0 0.0 0.0]]
set frontier $hold_choices
for { set length 1 } { $length <= $vt_max_chain } { incr length } {
  set next {}
  foreach choice $frontier {
    lassign $choice cells low high fast
    set first [expr { [llength $cells] ? [lsearch -exact -index 0 $vt_hold_cells [lindex $cells end]] : 0 }]
    foreach cell [lrange $vt_hold_cells $first end] {
      lassign $cell name cell_low cell_high cell_fast
      lappend next [list [concat $cells [list $name]] [expr { $low + $cell_low }] [expr { $high + $cell_high }] \
        [expr { $fast + $cell_fast }]]
    }
  }
  set hold_choices [concat $hold_choices $next]
  set frontier $next
}
# a full cover with the least delay at SS, else the most cover at the worse corner, within the room
proc vt_hold_chain { need_slow need_fast room } {
  set best {}
  set best_key {}
  foreach choice $::hold_choices {
    lassign $choice cells low high fast
    if { $high > $room } {
      continue
    }
    set covers [expr { $low >= $need_slow && $fast >= $need_fast }]
    set short [expr { max(0.0, $need_slow - $low, $need_fast - $fast) }]
    set key [list [expr { !$covers }] [expr { $covers ? $high : $short }] [llength $cells]]
    if { $best_key == {} || [lindex $key 0] < [lindex $best_key 0]
         || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1] - 1e-9)
         || ([lindex $key 0] == [lindex $best_key 0] && abs([lindex $key 1] - [lindex $best_key 1]) <= 1e-9
             && [lindex $key 2] < [lindex $best_key 2]) } {
      set best $choice
      set best_key $key
    }
  }
  return $best
}

# the instance of an OpenSTA pin, found through OpenSTA itself (a name split at / misses escaped
# brackets)
proc vt_pin_inst { pin } {
  return [sta::sta_to_db_inst [$pin instance]]
}

proc vt_insert_chain { cells pin } {
  lassign [[vt_pin_inst $pin] getLocation] x y
  foreach name $cells {
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $name -load_pins $pin \
      -location [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]] \
      -buffer_name eco_hold_$::eco_hold_index -net_name eco_hold_net_$::eco_hold_index]]
    set pin [get_pins [$new getName]/A]
    incr ::eco_hold_index
  }
}

# then endpoint by endpoint, worst first, at the input pin of the path with the most setup room,
# nearest the endpoint among equals
proc vt_pad_endpoints { } {
  set worst {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $worst $end] || [dict get $worst $end] > $slack } {
        dict set worst $end $slack
      }
    }
  }
  set padded 0
  set partial 0
  set cells_added 0
  foreach entry [lsort -real -index 1 [lmap {end slack} $worst { list $end $slack }]] {
    set end [lindex $entry 0]
    set need {slow 0.0 fast 0.0}
    set path_pins {}
    set largest 0.0
    foreach corner {slow fast} {
      set path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $end] -endpoint_path_count 1]
      if { $path == {} || [get_property $path slack] >= 0 } {
        continue
      }
      set short [expr { -[get_property $path slack] + $::vt_hold_margin }]
      dict set need $corner $short
      if { $short > $largest } {
        set largest $short
        set path_pins [lmap point [get_property $path points] { get_property $point pin }]
      }
    }
    if { $path_pins == {} } {
      continue
    }
    set best_pin {}
    set best_room -1e9
    foreach pin [lreverse [lrange $path_pins 1 end]] {
      if { [get_property $pin is_port] == 1 || [get_property $pin direction] != "input" } {
        continue
      }
      set room [expr { [get_property $pin slack_max] - $::vt_setup_margin }]
      if { $room > $best_room + 1.0 } {
        set best_pin $pin
        set best_room $room
      }
    }
    if { $best_pin == {} } {
      continue
    }
    lassign [vt_hold_chain [dict get $need slow] [dict get $need fast] $best_room] cells low high fast
    if { $cells == {} } {
      continue
    }
    vt_insert_chain $cells $best_pin
    incr padded
    incr cells_added [llength $cells]
    if { $low < [dict get $need slow] || $fast < [dict get $need fast] } {
      incr partial
    }
  }
  puts "$::hold_label hold padding: [dict size $worst] endpoints short, $padded padded with $cells_added buffers ($partial partly)"
  return [expr { $padded - $partial }]
}
