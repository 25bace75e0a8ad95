source flow/pnr_setup.tcl

# routed ECO, third round: clock chains trimmed and input hold padded on the second round's wires
# The second round (flow/eco_align.tcl) chose its chains from cell delays measured in a line stage,
# which drives a longer wire than a chain cell does, and timed the new chains without wires; its
# input hold padding used the kit's RVT hold buffers, whose delay at FF is half their delay at SS
# and whose falling edge at SS is up to a third slower than the rising one. On the extraction of
# that round's route this one:
#   - measures each register group and partition clock pin again, and each chain cell of the second
#     round where it stands; a group off the latest chain-free group by more than the threshold gets
#     its chain rebuilt from the measured cell delays (a group without a chain can only be delayed);
#   - takes the hold pads of the input paths out and pads again with the kit's SLVT hold buffers,
#     which give the most delay at FF for the delay at SS that setup pays, sized on their slowest
#     edge at SS for setup and their fastest at FF and SS for hold, first in front of each input's
#     port buffer and then endpoint by endpoint, partly where the setup slack allows no full chain;
#   - repairs slew, capacitance and setup, routes the layout again and extracts it.

set trim_source 5_4_align.odb
set trim_parasitics 5_4_align_after
set trim_output 5_5_trim.odb
foreach {name value} {trim_threshold 4.0 trim_max_chain 6 trim_setup_margin 10.0 trim_hold_margin 5.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set trim_clock_cells [list BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL]
# hold buffers as {cell, fastest edge at SS, slowest edge at SS, fastest edge at FF} in ps, from the
# kit's Liberty tables at 20 ps of input slew into a hold buffer's input, with the 5% derates applied
# (late at SS for setup, early for hold)
set trim_hold_cells {
  {HB1xp67_ASAP7_75t_SL 15.7 18.4 9.1}
  {HB2xp67_ASAP7_75t_SL 23.6 30.2 14.0}
  {HB3xp67_ASAP7_75t_SL 32.4 44.0 19.5}
  {HB4xp67_ASAP7_75t_SL 42.4 59.4 25.7}
}

read_db $build_dir/$trim_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/eco_common.tcl
# the earlier rounds' pads are named from 0 and from 100000
set eco_hold_index 200000
eco_read_timing $trim_parasitics
eco_report trim_before

proc trim_arrival { pin_name clock } {
  set pin [sta::find_pin $pin_name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
}

# the clock input of a group's driver: the input whose net is a clock net
proc trim_clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return "NULL"
}

# the second round's chain cells ahead of an input, nearest the input first
proc trim_chain_of { iterm } {
  set chain {}
  while { $iterm != "NULL" } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match clock_align_* [[$driver getInst] getName]] } {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# register groups, as in the second round, and the partitions' clock pins
set groups {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    dict lappend groups [list $clock [[$driver getInst] getName] [[$driver getMTerm] getName]] $corners
  }
}
set means {}
dict for {key members} $groups {
  set mean {}
  foreach corner {slow fast} {
    set values [lmap corners $members { dict get $corners $corner }]
    dict set mean $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  dict set means $key $mean
}
set partition_means {}
foreach corner {slow fast} {
  set file [open [dict get $partition_clocks $corner]]
  dict for {clock seconds} [read $file] {
    dict set partition_means $clock $corner $seconds
  }
  close $file
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  dict for {clock partition_mean} $partition_means {
    set at_pin [trim_arrival [$inst getName]/$clock $clock]
    set mean {}
    foreach corner {slow fast} {
      dict set mean $corner [expr { [dict get $at_pin $corner] + [dict get $partition_mean $corner] }]
    }
    dict set means [list $clock [$inst getName] $clock] $mean
  }
}

# each group's clock input and chain, and the measured delay of each chain cell type
set inputs {}
set chains {}
set measured {}
dict for {key mean} $means {
  lassign $key clock driver pin
  set inst [$block findInst $driver]
  set iterm [expr { [[$inst getMaster] isBlock] ? [$inst findITerm $pin] : [trim_clock_input $inst] }]
  dict set inputs $key $iterm
  set chain [expr { $iterm == "NULL" ? {} : [trim_chain_of $iterm] }]
  dict set chains $key $chain
  foreach cell $chain {
    set input [trim_arrival [$cell getName]/A $clock]
    set output [trim_arrival [$cell getName]/Y $clock]
    foreach corner {slow fast} {
      dict lappend measured [list [[$cell getMaster] getName] $corner] [expr { [dict get $output $corner] - [dict get $input $corner] }]
    }
  }
}
set cell_delays {}
foreach cell $trim_clock_cells {
  foreach corner {slow fast} {
    if { ![dict exists $measured [list $cell $corner]] } {
      utl::error FLW 584 "clock trim: no chain cell $cell to measure"
    }
    set values [dict get $measured [list $cell $corner]]
    dict set cell_delays $cell $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  puts [format "clock trim: %s measured in %d chains, %.1f / %.1f ps (slow / fast)" $cell \
    [llength [dict get $measured [list $cell slow]]] [expr { [dict get $cell_delays $cell slow] * 1e12 }] \
    [expr { [dict get $cell_delays $cell fast] * 1e12 }]]
}

# every chain of up to trim_max_chain clock cells, as {cells slow fast}
set choices [list [list {} 0.0 0.0]]
set frontier $choices
for { set length 1 } { $length <= $trim_max_chain } { incr length } {
  set next {}
  foreach choice $frontier {
    lassign $choice cells slow fast
    set first [expr { [llength $cells] ? [lsearch -exact $trim_clock_cells [lindex $cells end]] : 0 }]
    foreach cell [lrange $trim_clock_cells $first end] {
      lappend next [list [concat $cells [list $cell]] [expr { $slow + [dict get $cell_delays $cell slow] }] \
        [expr { $fast + [dict get $cell_delays $cell fast] }]]
    }
  }
  set choices [concat $choices $next]
  set frontier $next
}

# the target: the latest group without a chain, which no cut can bring earlier
set targets {}
dict for {key mean} $means {
  if { [dict get $chains $key] != {} } {
    continue
  }
  set clock [lindex $key 0]
  foreach corner {slow fast} {
    if { ![dict exists $targets $clock $corner] || [dict get $targets $clock $corner] < [dict get $mean $corner] } {
      dict set targets $clock $corner [dict get $mean $corner]
    }
  }
}
dict for {clock corners} $targets {
  puts [format "clock trim, %s: latest group without a chain at %.1f / %.1f ps (slow / fast)" $clock \
    [expr { [dict get $corners slow] * 1e12 }] [expr { [dict get $corners fast] * 1e12 }]]
}

# the plan: a group off by more than the threshold gets the chain whose measured delay best makes
# up its present chain and its shortfall
set plan {}
set before {}
set after {}
dict for {key mean} $means {
  set clock [lindex $key 0]
  set chain [dict get $chains $key]
  set now {slow 0.0 fast 0.0}
  foreach cell $chain {
    foreach corner {slow fast} {
      dict set now $corner [expr { [dict get $now $corner] + [dict get $cell_delays [[$cell getMaster] getName] $corner] }]
    }
  }
  set short {}
  foreach corner {slow fast} {
    dict set short $corner [expr { [dict get $targets $clock $corner] - [dict get $mean $corner] }]
  }
  dict lappend before $clock [expr { -[dict get $short slow] }]
  if { abs([dict get $short slow]) * 1e12 <= $trim_threshold || [dict get $inputs $key] == "NULL" } {
    dict lappend after $clock [expr { -[dict get $short slow] }]
    continue
  }
  set want_slow [expr { [dict get $now slow] + [dict get $short slow] }]
  set want_fast [expr { [dict get $now fast] + [dict get $short fast] }]
  set best {}
  set best_error 1.0
  foreach choice $choices {
    lassign $choice cells slow fast
    set error [expr { max(abs($want_slow - $slow), abs($want_fast - $fast)) }]
    if { $error < $best_error - 1e-13 } {
      set best $choice
      set best_error $error
    }
  }
  lassign $best cells slow fast
  # a chain is rebuilt only where that gains more than a few ps over keeping it
  set keep_error [expr { max(abs([dict get $short slow]), abs([dict get $short fast])) }]
  set present [lsort [lmap cell $chain { [$cell getMaster] getName }]]
  if { [lsort $cells] eq $present || $best_error > $keep_error - 3e-12 } {
    dict lappend after $clock [expr { -[dict get $short slow] }]
    continue
  }
  dict lappend after $clock [expr { $slow - $want_slow }]
  dict set plan $key $cells
}
dict for {clock values} $before {
  set predicted [dict get $after $clock]
  puts [format "clock trim, %s: %d groups from %.1f to %.1f ps of the target at SS, predicted %.1f to %.1f ps after; %d chains rebuilt" \
    $clock [llength $values] [expr { [tcl::mathfunc::min {*}$values] * 1e12 }] [expr { [tcl::mathfunc::max {*}$values] * 1e12 }] \
    [expr { [tcl::mathfunc::min {*}$predicted] * 1e12 }] [expr { [tcl::mathfunc::max {*}$predicted] * 1e12 }] \
    [llength [lsearch -all -index 0 [dict keys $plan] $clock]]]
}

set report [open $report_dir/5_5_trim_groups.txt w]
dict for {key mean} $means {
  puts $report [format "%s %s %s %.1f %.1f %d %s" {*}$key [expr { [dict get $mean slow] * 1e12 }] [expr { [dict get $mean fast] * 1e12 }] \
    [llength [dict get $chains $key]] [expr { [dict exists $plan $key] ? [dict get $plan $key] : "-" }]]
}
close $report
if { [info exists ::env(TRIM_DRY)] } {
  exit
}

remove_fillers
set places_before [eco_cell_places]

# the chains rebuilt: the old cells out, exactly those named, and the new ones beside the input
set removed {}
dict for {key cells} $plan {
  foreach cell [dict get $chains $key] {
    lappend removed [$cell getName]
  }
}
if { [llength $removed] > 0 } {
  # remove_buffers with no instance named would strip every buffer, the clock tree too
  set removed_cells [lmap name $removed { sta::find_instance $name }]
  if { [lsearch -exact $removed_cells "NULL"] >= 0 } {
    utl::error FLW 581 "clock trim: a chain cell to remove was not found"
  }
  remove_buffers {*}$removed_cells
}
set trim_index 0
set added_clock 0
dict for {key cells} $plan {
  lassign $key clock driver pin
  set inst [$block findInst $driver]
  set iterm [dict get $inputs $key]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found x y
    set x [expr { $x - round(2.0 * $dbu) }]
  } else {
    lassign [$inst getLocation] x y
  }
  set load [get_pins $driver/[[$iterm getMTerm] getName]]
  foreach cell $cells {
    # the tool appends a number to the names that it is given
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $load \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clock_align_t$trim_index -net_name clock_align_net_t$trim_index]]
    [[$new findITerm Y] getNet] setSigType CLOCK
    set load [get_pins [$new getName]/A]
    incr trim_index
    incr added_clock
  }
}
puts "clock trim: [llength $removed] chain cells removed, $added_clock placed"

# the hold pads on the input paths come out, as in the second round
set skip_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skip_ports [get_full_name $source]
  }
}
set pads {}
set seen {}
set pending {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [lsearch -exact $skip_ports [$bterm getName]] < 0 && [$bterm getNet] != "NULL"
       && ![regexp {rst|^scan_|^test_mode$} [$bterm getName]] } {
    lappend pending [$bterm getNet]
  }
}
while { $pending != {} } {
  set pending [lassign $pending net]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [$inst findITerm CLK] != "NULL" } {
      continue
    }
    if { [string match HB*xp67* [[$inst getMaster] getName]] } {
      dict set pads [$inst getName] 1
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
set pad_names [dict keys $pads]
if { [llength $pad_names] > 0 } {
  set pad_cells [lmap name $pad_names { sta::find_instance $name }]
  if { [lsearch -exact $pad_cells "NULL"] >= 0 } {
    utl::error FLW 582 "clock trim: a hold pad to remove was not found"
  }
  remove_buffers {*}$pad_cells
}
puts "clock trim: [llength $pad_names] hold pads removed from the input paths"
eco_report trimmed

# repair on the extracted wires, as in the earlier rounds
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing_checked -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
  -max_buffer_percent $eco_max_buffer_percent -verbose
unset_dont_use [get_lib_cells [lmap cell $trim_hold_cells { lindex $cell 0 }]]

# the chain of hold buffers with the least delay at SS that covers the needs at SS and FF, or the
# one that covers the most at FF within a bound on its delay at SS; {cells delay_at_SS}
set hold_choices [list [list {} 0.0 0.0 0.0]]
set frontier $hold_choices
for { set length 1 } { $length <= $trim_max_chain } { incr length } {
  set next {}
  foreach choice $frontier {
    lassign $choice cells low high fast
    set first [expr { [llength $cells] ? [lsearch -exact -index 0 $trim_hold_cells [lindex $cells end]] : 0 }]
    foreach cell [lrange $trim_hold_cells $first end] {
      lassign $cell name cell_low cell_high cell_fast
      lappend next [list [concat $cells [list $name]] [expr { $low + $cell_low }] [expr { $high + $cell_high }] \
        [expr { $fast + $cell_fast }]]
    }
  }
  set hold_choices [concat $hold_choices $next]
  set frontier $next
}
proc trim_hold_chain { need_slow need_fast room } {
  set best {}
  set best_key {}
  foreach choice $::hold_choices {
    lassign $choice cells low high fast
    if { $high > $room } {
      continue
    }
    set covers [expr { $low >= $need_slow && $fast >= $need_fast }]
    # a full cover with the least delay at SS, else the most cover at the worse corner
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

proc trim_insert_chain { cells pin x y } {
  foreach name $cells {
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $name -load_pins $pin \
      -location [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]] \
      -buffer_name eco_hold_$::eco_hold_index -net_name eco_hold_net_$::eco_hold_index]]
    set pin [get_pins [$new getName]/A]
    incr ::eco_hold_index
  }
}

# input hold at the ports: one chain in front of each input's port buffer, for the worst need among
# the registers that the input reaches, within the setup slack through that buffer
set needs {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 4 -slack_max 0] {
    if { [get_property [get_property $path startpoint] is_port] != 1 } {
      continue
    }
    set points [get_property $path points]
    if { [llength $points] < 2 } {
      continue
    }
    set load_pin [get_property [lindex $points 1] pin]
    if { [get_property $load_pin is_port] == 1 } {
      continue
    }
    set load [get_full_name $load_pin]
    set need [expr { -[get_property $path slack] + $trim_hold_margin }]
    if { ![dict exists $needs $load $corner] || [dict get $needs $load $corner] < $need } {
      dict set needs $load $corner $need
    }
  }
}
set port_padded 0
set port_partial 0
dict for {load corners} $needs {
  set need_slow [expr { [dict exists $corners slow] ? [dict get $corners slow] : 0.0 }]
  set need_fast [expr { [dict exists $corners fast] ? [dict get $corners fast] : 0.0 }]
  set room [expr { [get_property [get_pins $load] slack_max] - $trim_setup_margin }]
  lassign [trim_hold_chain $need_slow $need_fast $room] cells low high fast
  if { $cells == {} } {
    continue
  }
  set inst [$block findInst [lindex [split $load /] 0]]
  lassign [$inst getLocation] x y
  trim_insert_chain $cells [get_pins $load] $x $y
  incr port_padded
  if { $low < $need_slow || $fast < $need_fast } {
    incr port_partial
  }
}
puts "clock trim: [dict size $needs] port loads short of hold, $port_padded padded at the port ($port_partial partly)"

# then endpoint by endpoint, worst first, at the pin nearest the endpoint with the most setup room
proc trim_pad_endpoints { } {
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
      set short [expr { -[get_property $path slack] + $::trim_hold_margin }]
      dict set need $corner $short
      if { $short > $largest } {
        set largest $short
        set path_pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
      }
    }
    if { $path_pins == {} } {
      continue
    }
    # the input pins after the startpoint, nearest the endpoint first, with their setup room
    set best_pin {}
    set best_room -1e9
    foreach name [lreverse [lrange $path_pins 1 end]] {
      set pin [get_pins $name]
      if { [get_property $pin is_port] == 1 || [get_property $pin direction] != "input" } {
        continue
      }
      set room [expr { [get_property $pin slack_max] - $::trim_setup_margin }]
      if { $room > $best_room + 1.0 } {
        set best_pin $name
        set best_room $room
      }
    }
    if { $best_pin == {} } {
      continue
    }
    lassign [trim_hold_chain [dict get $need slow] [dict get $need fast] $best_room] cells low high fast
    if { $cells == {} } {
      continue
    }
    set inst [[ord::get_db_block] findInst [lindex [split $best_pin /] 0]]
    lassign [$inst getLocation] x y
    trim_insert_chain $cells [get_pins $best_pin] $x $y
    incr padded
    if { $low < [dict get $need slow] || $fast < [dict get $need fast] } {
      incr partial
    }
  }
  puts "clock trim hold padding: [dict size $worst] endpoints short, $padded padded ($partial partly)"
  return [expr { $padded - $partial }]
}
for { set round 1 } { $round <= 3 } { incr round } {
  if { [trim_pad_endpoints] == 0 } {
    break
  }
}
eco_report repaired

if { [info exists ::env(TRIM_STOP)] } {
  write_db $build_dir/5_5_trim_trial.odb
  foreach corner {slow fast} {
    dict for {clock registers} [port_register_arrivals $skew_registers $corner] {
      set times [dict values $registers]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts [format "trial: %s %s port registers mean %.1f ps, from %+.1f to %+.1f ps" $clock $corner [expr { $mean * 1e12 }] \
        [expr { ([tcl::mathfunc::min {*}$times] - $mean) * 1e12 }] [expr { ([tcl::mathfunc::max {*}$times] - $mean) * 1e12 }]]
    }
  }
  exit
}

lassign [eco_legalize $places_before] added kinds locked
puts "clock trim: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_5_trim_placement.rpt

# fill
set filler_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $filler_masters
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 583 "$unconnected supply pins unconnected after the clock trim"
}

# the whole layout routed again, as in the earlier rounds
set cleared 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "clock trim: wires of $cleared nets cleared"
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_5_trim_congestion.rpt -congestion_iterations 50 -verbose
set_routing_layers -signal M2-$top_routing_layer
detailed_route \
  -output_drc $report_dir/5_5_trim_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $report_dir/5_5_antenna.rpt

write_stage_db $trim_output

eco_extract 5_5_trim_after
eco_report trim_after

set markers 0
if { [file exists $report_dir/5_5_trim_drc.rpt] } {
  set report [open $report_dir/5_5_trim_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "clock trim: $markers markers"
