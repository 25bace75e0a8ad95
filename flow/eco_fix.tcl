source flow/pnr_setup.tcl

# routed ECO, fifth round: what the fourth round left, repaired with every other wire kept
# The fourth round (flow/eco_vt.tcl) aligned the top's clock groups by threshold flavour and padded
# the input paths on the first ECO's extraction, where the nets that it changed held no wires. On
# its own extraction some endpoints missed setup and hold by a few ps and some pins exceeded the
# slew limit (runs/top_vt_round.rst). This round, on that extraction:
#   - repairs slew, capacitance and setup as the earlier rounds do;
#   - pads each endpoint still short of hold with the SLVT hold buffers, within its setup room, as
#     the fourth round does (its procedures are repeated here, so that its stage keeps its inputs);
#   - places the new cells among the old ones and routes only the changed nets with every other
#     wire kept (flow/kept_route.tcl).
# FIX_STEP=edit, report and timing as in the fourth round.

foreach {name value} {fix_source 5_6_vt.odb fix_parasitics 5_6_vt_after fix_output 5_7_fix.odb
                      vt_setup_margin 10.0 vt_hold_margin 5.0 vt_max_chain 6} {
  if { ![info exists $name] } {
    set $name $value
  }
}
if { ![info exists kept_dir] } {
  set kept_dir $build_dir/kept_fix
}
set vt_hold_cells {
  {HB1xp67_ASAP7_75t_SL 15.7 18.4 9.1}
  {HB2xp67_ASAP7_75t_SL 23.6 30.2 14.0}
  {HB3xp67_ASAP7_75t_SL 32.4 44.0 19.5}
  {HB4xp67_ASAP7_75t_SL 42.4 59.4 25.7}
}
source flow/eco_common.tcl
source flow/kept_route.tcl

set fix_step edit
if { [info exists ::env(FIX_STEP)] } {
  set fix_step $::env(FIX_STEP)
}
if { $fix_step eq "report" } {
  read_db $kept_dir/spliced.odb
  write_stage_db $fix_output
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_7_fix_after.spef
  exit
}
if { $fix_step eq "timing" } {
  read_db $build_dir/$fix_output
  set block [ord::get_db_block]
  eco_read_timing 5_7_fix_after
  eco_report fix_after
  exit
}
if { $fix_step ne "edit" } {
  utl::error FLW 640 "routed fix: unknown step $fix_step"
}

read_db $build_dir/$fix_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the earlier rounds' pads are named from 0, 100000, 200000 and 300000
set eco_hold_index 400000
eco_read_timing $fix_parasitics
eco_report fix_before

remove_fillers
set signatures [kept_signatures]
set places_before [eco_cell_places]

set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing_checked -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
    -max_buffer_percent $eco_max_buffer_percent -verbose
}
eco_report fix_repaired
unset_dont_use [get_lib_cells [lmap cell $vt_hold_cells { lindex $cell 0 }]]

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
  puts "routed fix hold padding: [dict size $worst] endpoints short, $padded padded with $cells_added buffers ($partial partly)"
  return [expr { $padded - $partial }]
}
for { set round 1 } { $round <= 3 } { incr round } {
  if { [vt_pad_endpoints] == 0 } {
    break
  }
}
eco_report fix_padded
set short_starts {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    dict incr short_starts "$corner [regsub {\[[0-9]+\]$} $start {}]"
  }
}
puts "routed fix: endpoints short of hold by start: [lsort -stride 2 -index 1 -integer -decreasing $short_starts]"

lassign [eco_legalize $places_before] added kinds locked
puts "routed fix: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_7_fix_placement.rpt

set filler_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $filler_masters
# a layout read from DEF (the kept route's splice) holds no global connection rules: the grid
# stage's are given again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 641 "$unconnected supply pins unconnected after the fix round"
}

set changed [kept_changed_nets $signatures]
set kept [kept_write $kept_dir $changed]
puts "routed fix: [llength $changed] nets to route, $kept routed nets kept"
