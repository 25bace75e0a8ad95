source flow/pnr_setup.tcl

# routed ECO, second round: clock alignment by local delay, hold padding again, routed again
# The first round (flow/eco_recut.tcl, flow/eco.tcl) re-cut the delay lines on the first
# extraction and routed the layout again. Extracted after that route, the top's register groups
# stood in two camps at SS: the host-side groups of the west strip 0 to +53 ps after the mean of
# the port registers and the device-side groups of the east strip 8 to 28 ps before it. A re-cut
# moves a cell's load from one stage of a line to another and predicts with the old wires only,
# and the route then moved the trunk's nets by up to 7 fF (the extracted capacitance of
# clknet_core_clk_c3_up_run_2 went from 7.2 to 14.6 fF). Both errors grow with the size of the
# change. The input hold misses follow the camps: a host input captured by a late west register
# needs as much more delay as that register is late, and the pads that the earlier steps sized for
# those registers take the setup room of the ready inputs.
#
# This round keeps its own changes small and local, though the layout is then routed again in
# full as in the first round (an incremental detailed route did not converge there):
#   - every register group (the registers on one leaf net) and every partition clock pin is
#     measured on the routed layout's extraction, and each group is delayed up to the latest one
#     by a short chain of line buffers placed beside the group's leaf driver (or the partition
#     pin), ahead of its clock input; the chain's cells are measured in place first, each in turn
#     swapped into one line stage, so the prediction carries no wire change beyond the chain's own
#     few microns;
#   - the hold pads on the input paths, sized for the old clocks, are taken out, and the input
#     paths are padded again against the aligned clocks (flow/eco_common.tcl);
#   - slew, capacitance and setup are repaired, the layout is routed again and extracted.

set align_source 5_3_eco.odb
set align_parasitics 5_3_eco_after
set align_output 5_4_align.odb
foreach {name value} {align_threshold 4.0 align_max_chain 6 partition_input_slew 150.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set align_cells [list BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL]
set align_probe core_clk_west0_2

read_db $build_dir/$align_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/eco_common.tcl
# the first round's pads are named from 0
set eco_hold_index 100000
eco_read_timing $align_parasitics
eco_report align_before

# {corner seconds} at a pin, for one clock
proc align_arrival { pin_name clock } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $found $clock]
}

# each chain cell's delay at SS and FF, swapped in turn into one stage of a line, where it drives
# the next stage as a chain cell drives its load
set probe_master [[[$block findInst $align_probe] getMaster] getName]
set cell_delays {}
foreach cell $align_cells {
  replace_cell $align_probe $cell
  set input [align_arrival $align_probe/A core_clk]
  set output [align_arrival $align_probe/Y core_clk]
  set delays {}
  foreach corner {slow fast} {
    dict set delays $corner [expr { [dict get $output $corner] - [dict get $input $corner] }]
  }
  dict set cell_delays $cell $delays
  puts [format "clock align: %s %.1f / %.1f ps (slow / fast)" $cell \
    [expr { [dict get $delays slow] * 1e12 }] [expr { [dict get $delays fast] * 1e12 }]]
}
replace_cell $align_probe $probe_master

# every chain of up to align_max_chain cells, as {cells slow fast}
set chains [list [list {} 0.0 0.0]]
set frontier $chains
for { set length 1 } { $length <= $align_max_chain } { incr length } {
  set next {}
  foreach chain $frontier {
    lassign $chain cells slow fast
    set last_index [expr { [llength $cells] ? [lsearch -exact $align_cells [lindex $cells end]] : 0 }]
    foreach cell [lrange $align_cells $last_index end] {
      set delays [dict get $cell_delays $cell]
      lappend next [list [concat $cells [list $cell]] [expr { $slow + [dict get $delays slow] }] \
        [expr { $fast + [dict get $delays fast] }]]
    }
  }
  set chains [concat $chains $next]
  set frontier $next
}

# register groups: the registers of one clock net, keyed by that net's driver; the partitions'
# clock pins with the mean of their port registers from the partition's views
set groups {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set key [list $clock [[$driver getInst] getName] [[$driver getMTerm] getName]]
    dict lappend groups $key [list [$inst getName] $corners]
  }
}
set partition_means {}
foreach corner {slow fast} {
  set file [open [dict get $partition_clocks $corner]]
  dict for {clock seconds} [read $file] {
    dict set partition_means $clock $corner $seconds
  }
  close $file
}
set partitions {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  dict for {clock means} $partition_means {
    set at_pin [align_arrival [$inst getName]/$clock $clock]
    set corners {}
    foreach corner {slow fast} {
      dict set corners $corner [expr { [dict get $at_pin $corner] + [dict get $means $corner] }]
    }
    dict set partitions [list $clock [$inst getName] $clock] $corners
  }
}

# the plan: each group's mean, its shortfall against the latest group of its clock, and the chain
set means {}
dict for {key members} $groups {
  set mean {}
  foreach corner {slow fast} {
    set values [lmap member $members { dict get [lindex $member 1] $corner }]
    dict set mean $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  dict set means $key $mean
}
dict for {key mean} $partitions {
  dict set means $key $mean
}
set targets {}
dict for {key mean} $means {
  set clock [lindex $key 0]
  foreach corner {slow fast} {
    if { ![dict exists $targets $clock $corner] || [dict get $targets $clock $corner] < [dict get $mean $corner] } {
      dict set targets $clock $corner [dict get $mean $corner]
    }
  }
}
dict for {clock corners} $targets {
  puts [format "clock align, %s: latest group at %.1f / %.1f ps (slow / fast)" $clock \
    [expr { [dict get $corners slow] * 1e12 }] [expr { [dict get $corners fast] * 1e12 }]]
}

proc align_pick { short_slow short_fast } {
  set best {}
  set best_error 1.0
  foreach chain $::chains {
    lassign $chain cells slow fast
    set error [expr { max(abs($short_slow - $slow), abs($short_fast - $fast)) }]
    if { $error < $best_error - 1e-13 } {
      set best $chain
      set best_error $error
    }
  }
  return [concat $best [list $best_error]]
}

set plan {}
set before_spread {}
set after_spread {}
dict for {key mean} $means {
  lassign $key clock driver pin
  set short_slow [expr { [dict get $targets $clock slow] - [dict get $mean slow] }]
  set short_fast [expr { [dict get $targets $clock fast] - [dict get $mean fast] }]
  lassign [align_pick $short_slow $short_fast] cells slow fast error
  if { $short_slow * 1e12 <= $align_threshold || [llength $cells] == 0 } {
    set cells {}
    set slow 0.0
    set fast 0.0
  }
  dict lappend before_spread $clock [expr { -$short_slow }]
  dict lappend after_spread $clock [expr { $slow - $short_slow }]
  dict set plan $key [list $cells $short_slow $short_fast $slow $fast]
}
dict for {clock values} $before_spread {
  set after [dict get $after_spread $clock]
  puts [format "clock align, %s: %d groups, from %.1f to %.1f ps of the latest at SS, predicted %.1f to %.1f ps after" \
    $clock [llength $values] [expr { [tcl::mathfunc::min {*}$values] * 1e12 }] [expr { [tcl::mathfunc::max {*}$values] * 1e12 }] \
    [expr { [tcl::mathfunc::min {*}$after] * 1e12 }] [expr { [tcl::mathfunc::max {*}$after] * 1e12 }]]
}
set report [open $report_dir/5_4_align_plan.txt w]
dict for {key entry} $plan {
  lassign $entry cells short_slow short_fast slow fast
  puts $report [format "%-8s %-44s %-4s %3d regs  short %6.1f / %5.1f  chain %6.1f / %5.1f  %s" {*}$key \
    [expr { [dict exists $groups $key] ? [llength [dict get $groups $key]] : 0 }] \
    [expr { $short_slow * 1e12 }] [expr { $short_fast * 1e12 }] [expr { $slow * 1e12 }] [expr { $fast * 1e12 }] $cells]
}
close $report

# partition input pins and their slew at SS, counted for the report
proc partition_input_slews { } {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"
           || [[$iterm getMTerm] getName] in {core_clk ring_clk} } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
  }
  return $slews
}

if { [info exists ::env(ALIGN_DRY)] } {
  set slews [partition_input_slews]
  foreach bound {100 150 200 320} {
    set count 0
    dict for {pin slew} $slews {
      if { $slew > $bound } {
        incr count
      }
    }
    puts "clock align: [dict size $slews] partition input pins, $count over $bound ps at SS"
  }
  exit
}

remove_fillers
set places_before [eco_cell_places]

# the chains, each placed beside the clock input that it feeds
set align_index 0
set align_cells_added 0
dict for {key entry} $plan {
  set cells [lindex $entry 0]
  if { $cells == {} } {
    continue
  }
  lassign $key clock driver pin
  set inst [$block findInst $driver]
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set x [expr { $x - round(2.0 * $dbu) }]
  } else {
    # the driver's clock input, and its output's loads: a chain in front of a driver that also
    # fed other cells would delay them as well
    set iterm "NULL"
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" && [[$candidate getNet] getSigType] eq "CLOCK" } {
        set iterm $candidate
      }
    }
    set output [[$inst findITerm $pin] getNet]
    if { $iterm == "NULL" || [llength [$output getITerms]] - 1 != [llength [dict get $groups $key]] } {
      puts "clock align: $driver left as it is (no single clock input, or loads beside its registers)"
      continue
    }
    lassign [$inst getLocation] x y
  }
  set load [get_pins $driver/[[$iterm getMTerm] getName]]
  foreach cell $cells {
    # the tool appends a number to the names that it is given
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $load \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name clock_align_$align_index -net_name clock_align_net_$align_index]]
    [[$new findITerm Y] getNet] setSigType CLOCK
    set load [get_pins [$new getName]/A]
    incr align_index
    incr align_cells_added
  }
}
puts "clock align: $align_cells_added chain cells placed"

# the hold pads on the input paths, sized for the old clocks, come out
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
  # the scan, test and reset inputs keep their pads: their paths are timed in modes of their own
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
  # remove_buffers with no instance named would strip every buffer, the clock tree too, so each
  # name must find its cell
  set pad_cells [lmap name $pad_names { sta::find_instance $name }]
  if { [lsearch -exact $pad_cells "NULL"] >= 0 || [llength $pad_cells] != [llength $pad_names] } {
    utl::error FLW 572 "clock align: a hold pad to remove was not found"
  }
  remove_buffers {*}$pad_cells
}
puts "clock align: [llength $pad_names] hold pads removed from the input paths"
eco_report aligned

# partition inputs with a slow edge get a buffer at the pin
# The partition's views put no slew limit on its inputs, so the top's repair left up to 693 ps at
# the coordinator's broadcast pins, where flat timing then missed setup inside the partition
# (-106.0 ps). A buffer beside each pin over partition_input_slew brings the edge into the top's
# own cells, whose limit the repair below then keeps.
set partition_master [[ord::get_db] findMaster $port_buffer]
set partition_buffers 0
dict for {pin_name slew} [partition_input_slews] {
  if { $slew <= $partition_input_slew } {
    continue
  }
  lassign [split $pin_name /] inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name partition_input_$partition_buffers -net_name partition_input_net_$partition_buffers
  incr partition_buffers
}
puts "clock align: $partition_buffers partition inputs over $partition_input_slew ps buffered"

# repair on the extracted wires, as in the first round
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing_checked -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
  -max_buffer_percent $eco_max_buffer_percent -verbose
unset_dont_use [get_lib_cells $hold_buffer_cells]

# input hold at the ports: one chain in front of each input's port buffer covers every register
# that the input reaches, for the least need among them; the chain delays only that input's paths
set needs {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 4 -slack_max 0] {
    set start [get_property $path startpoint]
    if { [get_property $start is_port] != 1 } {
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
    set need [expr { -[get_property $path slack] + $eco_hold_margin }]
    if { ![dict exists $needs $load $corner] || [dict get $needs $load $corner] < $need } {
      dict set needs $load $corner $need
    }
  }
}
set port_padded 0
set port_cells 0
dict for {load corners} $needs {
  set need_slow [expr { [dict exists $corners slow] ? [dict get $corners slow] : 0.0 }]
  set need_fast [expr { [dict exists $corners fast] ? [dict get $corners fast] : 0.0 }]
  set room [expr { [get_property [get_pins $load] slack_max] - $eco_hold_setup_margin }]
  lassign [eco_hold_chain $need_slow $need_fast] chain delay
  while { $chain != {} && $delay > $room } {
    set chain [lrange $chain 0 end-1]
    set delay 0.0
    foreach name $chain {
      set delay [expr { $delay + [lindex [lsearch -inline -index 0 $input_hold_cells $name] 1] }]
    }
  }
  if { $chain == {} } {
    continue
  }
  set inst [$block findInst [lindex [split $load /] 0]]
  lassign [$inst getLocation] x y
  set pin [get_pins $load]
  foreach name $chain {
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $name -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_hold_$::eco_hold_index -net_name eco_hold_net_$::eco_hold_index]]
    set pin [get_pins [$new getName]/A]
    incr ::eco_hold_index
    incr port_cells
  }
  incr port_padded
}
puts "clock align: [dict size $needs] port loads short of hold, $port_padded padded at the port with $port_cells buffers"

# and what is left, endpoint by endpoint
for { set round 1 } { $round <= 3 } { incr round } {
  if { [eco_pad_hold $eco_hold_margin $eco_hold_setup_margin] == 0 } {
    break
  }
}
eco_report repaired

if { [info exists ::env(ALIGN_STOP)] } {
  # a trial stops here, with the port registers' spread at both corners and some remaining hold
  # paths
  write_db $build_dir/5_4_align_trial.odb
  foreach corner {slow fast} {
    dict for {clock registers} [port_register_arrivals $skew_registers $corner] {
      set times [dict values $registers]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts [format "trial: %s %s port registers mean %.1f ps, from %+.1f to %+.1f ps" $clock $corner [expr { $mean * 1e12 }] \
        [expr { ([tcl::mathfunc::min {*}$times] - $mean) * 1e12 }] [expr { ([tcl::mathfunc::max {*}$times] - $mean) * 1e12 }]]
    }
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach index {0 100 300 600 1000 1500 2000 2500} {
    if { $index >= [llength $ends] } {
      continue
    }
    set end [lindex $ends $index]
    report_checks -to [get_pins $end] -path_delay min -scenes fast -fields {slew cap} -digits 1
    report_checks -to [get_pins $end] -path_delay min -scenes slow -fields {slew cap} -digits 1
    report_checks -to [get_pins $end] -path_delay max -scenes slow -fields {slew cap} -digits 1
  }
  exit
}

lassign [eco_legalize $places_before] added kinds locked
puts "clock align: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_4_align_placement.rpt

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
  utl::error FLW 571 "$unconnected supply pins unconnected after the clock alignment"
}

# the whole layout routed again, as in the first round
set cleared 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "clock align: wires of $cleared nets cleared"
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_4_align_congestion.rpt -congestion_iterations 50 -verbose
set_routing_layers -signal M2-$top_routing_layer
detailed_route \
  -output_drc $report_dir/5_4_align_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $report_dir/5_4_antenna.rpt

write_stage_db $align_output

eco_extract 5_4_align_after
eco_report align_after

set markers 0
if { [file exists $report_dir/5_4_align_drc.rpt] } {
  set report [open $report_dir/5_4_align_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "clock align: $markers markers"
