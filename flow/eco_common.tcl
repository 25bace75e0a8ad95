# common part of the two sessions of the routed ECO (flow/eco_recut.tcl, flow/eco.tcl)

foreach {name value} {eco_recut_threshold 10.0 eco_slew_margin 15 eco_cap_margin 10 eco_setup_margin 0
                      eco_hold_margin 5 eco_hold_setup_margin 20 eco_max_buffer_percent 10} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set report_dir $build_dir/reports
file mkdir $report_dir

# both corners and the constraints, read after the database; the SDC takes its port budgets from
# the clock arrivals that it finds, so each session reads it once its clocks are final and, where
# it has them, the extracted wires are read first: read before them, the reference register was
# picked on wireless arrivals
proc eco_read_timing { { spef "" } } {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $::platform_dir/setRC.tcl
  if { $spef ne "" } {
    eco_read_spef $spef
  }
  set ::clock_tree_built 1
  foreach sdc $::sdc_file {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  # the registers on port paths, found once the clocks are known
  uplevel #0 source flow/port_skew.tcl
}

proc eco_read_spef { name } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

proc eco_extract { name } {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  eco_read_spef $name
}

proc eco_report { stage } {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]
    puts [format "routed ECO %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
      $stage $corner $setup $setup_total $hold $hold_total]
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "routed ECO $stage: $slew slew and $cap capacitance violations"
  trim_port_skew eco_$stage 1 0
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/5_3_eco_electrical_$stage.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::report_dir/5_3_eco_hold_slow_$stage.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::report_dir/5_3_eco_setup_slow_$stage.rpt
}

proc eco_cell_places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $places
}

# the cells that kept their place, master and orientation are locked while the new and changed
# ones are legalized around them
proc eco_legalize { places_before } {
  set block [ord::get_db_block]
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places_before $name] && [dict get $places_before $name] eq
         [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  legalize_serial
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  set added 0
  set kinds {}
  foreach inst [$block getInsts] {
    if { ![dict exists $places_before [$inst getName]] } {
      incr added
      dict incr kinds [regsub {[0-9_]+$} [$inst getName] {}]
    }
  }
  return [list $added $kinds $locked]
}

# hold padding on the hold paths
# The tool's hold repair works on the worst endpoint first and stops there when that endpoint has
# no setup room, as the hold-mux registers behind the host ready inputs have at SS, so the rest are
# left short. Here each endpoint short of hold at either corner, worst first and measured again
# when its turn comes, gets a chain of the kit's hold buffers on its worst hold path: at the pin
# nearest the endpoint whose setup slack leaves room for the chain's delay at SS and a margin.
# Where the shortest path and the setup-critical one meet only at the last gate, as behind the
# ready inputs, that is the gate's input on the short path. A chain takes, stage by stage, the
# smallest cell that covers what is left at both corners, or the largest where none does
# ({cell delay at SS, delay at FF} in input_hold_cells). Returns the number of endpoints padded.
proc eco_hold_chain { need_slow need_fast } {
  set cells [lsort -real -index 1 $::input_hold_cells]
  set chain {}
  set delay 0.0
  while { $need_slow > 0 || $need_fast > 0 } {
    set pick [lindex $cells end]
    foreach cell $cells {
      if { [lindex $cell 1] >= $need_slow && [lindex $cell 2] >= $need_fast } {
        set pick $cell
        break
      }
    }
    lassign $pick name slow fast
    lappend chain $name
    set delay [expr { $delay + $slow }]
    set need_slow [expr { $need_slow - $slow }]
    set need_fast [expr { $need_fast - $fast }]
  }
  return [list $chain $delay]
}

proc eco_pad_hold { margin setup_margin } {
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
  set skipped 0
  set buffers 0
  foreach entry [lsort -real -index 1 [lmap {end slack} $worst { list $end $slack }]] {
    set end [lindex $entry 0]
    set pin [get_pins $end]
    # the need now, after the chains already placed
    set need {slow 0.0 fast 0.0}
    set path_pins {}
    set largest 0.0
    foreach corner {slow fast} {
      set path [find_timing_paths -path_delay min -scenes $corner -to $pin -endpoint_path_count 1]
      if { $path == {} || [get_property $path slack] >= 0 } {
        continue
      }
      set short [expr { -[get_property $path slack] + $margin }]
      dict set need $corner $short
      if { $short > $largest } {
        set largest $short
        set path_pins [lmap point [get_property $path points] { get_property $point pin }]
      }
    }
    if { $path_pins == {} } {
      continue
    }
    lassign [eco_hold_chain [dict get $need slow] [dict get $need fast]] chain delay
    # the cells' inputs on the path after its startpoint, nearest the endpoint first
    set target {}
    foreach candidate [lreverse [lrange $path_pins 1 end]] {
      if { [get_property $candidate is_port] == 1 || [get_property $candidate direction] != "input" } {
        continue
      }
      if { [get_property $candidate slack_max] >= $delay + $setup_margin } {
        set target $candidate
        break
      }
    }
    if { $target == {} } {
      incr skipped
      continue
    }
    foreach name $chain {
      insert_buffer -buffer_cell $name -load_pins $target -buffer_name eco_hold_$::eco_hold_index \
        -net_name eco_hold_net_$::eco_hold_index
      incr ::eco_hold_index
      incr buffers
    }
    incr padded
  }
  puts "routed ECO hold padding: [dict size $worst] endpoints short, $padded padded with $buffers buffers, $skipped left for lack of setup slack"
  return $padded
}
set eco_hold_index 0
