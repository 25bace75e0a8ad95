source flow/pnr_setup.tcl

# routed ECO, fourth round: clock alignment by threshold flavour, input hold padded again, only the
# changed nets routed
# The first ECO's layout (flow/eco_recut.tcl, flow/eco.tcl) left the top's register groups in two
# camps at SS, the west host groups -14 to +53 ps and the east device groups -36 to -8 ps from the
# port registers' mean (runs/top_clock_alignment.rst). Two rounds that added delay chains and
# routed the layout again in full missed their predictions by whole lines, since the full route
# moved the clock lines' wires. This round changes no clock wire:
#   - each clock buffer below the root may take the kit's LVT, RVT or SLVT flavour of its cell,
#     which has the same outline and pins, so the swap needs no new wire and the extracted wires
#     stay valid. Each buffer's delay in each flavour is measured in place, with all buffers of
#     the tree in that flavour, and the flavours are chosen, upstream first, to bring every register
#     group and partition clock pin to a common arrival at SS and FF (least weighted variance, port
#     registers counted thrice and each partition as fifty registers);
#   - the hold pads on the input paths, sized for the old clocks, are taken out, slew, capacitance
#     and setup are repaired on the extracted wires as in the first ECO, and the input paths are
#     padded again with the kit's SLVT hold buffers, first in front of each input's port buffer and
#     then endpoint by endpoint, within each path's setup room;
#   - the new cells are placed among the old ones, which stay where they are, and only the nets
#     that changed are routed, with every other wire kept (flow/kept_route.tcl).
# VT_STEP=edit writes the patched layout for the kept route; VT_STEP=report reads the spliced
# layout, extracts it and reports.

foreach {name value} {vt_source 5_3_eco.odb vt_parasitics 5_3_eco_after vt_output 5_6_vt.odb vt_passes 6 vt_port_weight 3.0 vt_partition_weight 50.0 vt_fast_weight 2.0
                      vt_setup_margin 10.0 vt_hold_margin 5.0 vt_max_chain 6 vt_clock_slew 70.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set vt_flavours {L R SL}
# hold buffers as {cell, fastest edge at SS, slowest edge at SS, fastest edge at FF} in ps, from the
# kit's Liberty tables at 20 ps of input slew into a hold buffer's input, with the 5% derates applied
# (late at SS for setup, early for hold); runs/top_clock_alignment.rst
set vt_hold_cells {
  {HB1xp67_ASAP7_75t_SL 15.7 18.4 9.1}
  {HB2xp67_ASAP7_75t_SL 23.6 30.2 14.0}
  {HB3xp67_ASAP7_75t_SL 32.4 44.0 19.5}
  {HB4xp67_ASAP7_75t_SL 42.4 59.4 25.7}
}

if { ![info exists kept_dir] } {
  set kept_dir $build_dir/kept_vt
}
source flow/eco_common.tcl
source flow/kept_route.tcl

set vt_step edit
if { [info exists ::env(VT_STEP)] } {
  set vt_step $::env(VT_STEP)
}

if { $vt_step eq "report" } {
  read_db $kept_dir/spliced.odb
  set block [ord::get_db_block]
  write_stage_db $vt_output
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_6_vt_after.spef
  # a new session reads the constraints after the extracted wires, as the ECO sessions do
  exit
}
if { $vt_step eq "timing" } {
  read_db $build_dir/$vt_output
  set block [ord::get_db_block]
  eco_read_timing 5_6_vt_after
  eco_report vt_after
  set markers 0
  if { [file exists $kept_dir/drc.rpt] } {
    set report [open $kept_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "clock vt: $markers markers"
  exit
}
if { $vt_step ne "edit" } {
  utl::error FLW 630 "clock vt: unknown step $vt_step"
}

read_db $build_dir/$vt_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the earlier rounds' pads are named from 0, 100000 and 200000
set eco_hold_index 300000
eco_read_timing $vt_parasitics
eco_report vt_before

# {corner seconds} of the rising clock at a pin
proc vt_arrival { pin_name clock } {
  set pin [sta::find_pin $pin_name]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
}

proc vt_split { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] } {
    return [list $stem $flavour]
  }
  return {}
}

# the tree: from each clock port down through buffers (the knobs) and clock gates, to registers and
# partition clock pins; each sink group (the registers of one net, or one partition pin) with the
# knobs on its way from the root
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set knobs {}
set knob_order {}
set groups {}
dict for {port clock} $clock_ports {
  set pending [list [list [[$block findBTerm $port] getNet] {}]]
  while { $pending != {} } {
    set pending [lassign $pending entry]
    lassign $entry net path
    set registers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        dict set groups [list partition [$inst getName] $clock] \
          [list $clock $path [list [$inst getName]/[[$iterm getMTerm] getName]] partition]
      } elseif { [string match ICG* [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] $path]
          }
        }
      } elseif { [$inst findITerm CLK] != "NULL" } {
        lappend registers [$inst getName]/CLK
      } elseif { [llength [vt_split [$master getName]]] && [regexp {^(BUF|HB)} [$master getName]] } {
        set name [$inst getName]
        if { ![dict exists $knobs $name] } {
          dict set knobs $name [vt_split [$master getName]]
          lappend knob_order $name
        }
        set output [$inst findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] [concat $path [list $name]]]
        }
      }
    }
    if { $registers != {} } {
      dict set groups [list net [$net getName] $clock] [list $clock $path $registers registers]
    }
  }
}
puts "clock vt: [dict size $knobs] clock buffers, [dict size $groups] sink groups"

# the port registers, weighted more
set port_register_names {}
dict for {name inst} $skew_registers {
  dict set port_register_names $name/CLK 1
}

# each group's arrival now: the mean over its registers, or the partition pin plus the mean of the
# partition's port registers from its views
set partition_means {}
foreach corner [expr { [info exists partition_clocks] ? [dict keys $partition_clocks] : {} }] {
  set file [open [dict get $partition_clocks $corner]]
  dict for {clock seconds} [read $file] {
    dict set partition_means $clock $corner $seconds
  }
  close $file
}
proc vt_measure_groups { } {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set pin_times {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict set pin_times $clock [get_full_name $pin] $corners
    }
  }
  set arrivals {}
  dict for {key group} $::groups {
    lassign $group clock path pins kind
    set sums {slow 0.0 fast 0.0}
    set count 0
    foreach pin $pins {
      if { $kind eq "partition" } {
        set at [vt_arrival $pin $clock]
        foreach corner {slow fast} {
          # a macro without views of its own registers (an SRAM) is a sink at its pin
          set inside [expr { [dict exists $::partition_means $clock $corner] ? [dict get $::partition_means $clock $corner] : 0.0 }]
          dict set sums $corner [expr { [dict get $sums $corner] + [dict get $at $corner] + $inside }]
        }
      } else {
        set sta_name [get_full_name [get_pins $pin]]
        if { ![dict exists $pin_times $clock $sta_name] } {
          continue
        }
        foreach corner {slow fast} {
          dict set sums $corner [expr { [dict get $sums $corner] + [dict get $pin_times $clock $sta_name $corner] }]
        }
      }
      incr count
    }
    if { $count == 0 } {
      continue
    }
    dict set arrivals $key [list [expr { [dict get $sums slow] / $count * 1e12 }] [expr { [dict get $sums fast] / $count * 1e12 }]]
  }
  return $arrivals
}

# weights: registers, port registers thrice, a partition as vt_partition_weight registers
set weights {}
dict for {key group} $groups {
  lassign $group clock path pins kind
  if { $kind eq "partition" } {
    dict set weights $key $vt_partition_weight
  } else {
    set weight 0.0
    foreach pin $pins {
      set weight [expr { $weight + ([dict exists $port_register_names $pin] ? $vt_port_weight : 1.0) }]
    }
    dict set weights $key $weight
  }
}

# a flavour swap by the database, which keeps the nets' parasitics (the resizer's replace_cell
# drops the estimated ones of the nets that it touches)
proc vt_swap { name master_name } {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 633 "clock vt: no cell $name or master $master_name"
  }
  if { [[$inst getMaster] getName] ne $master_name } {
    $inst swapMaster $master
  }
}

# each knob's delay, rising edge, in each flavour, measured with the whole tree in that flavour
proc vt_set_all { flavour } {
  dict for {name entry} $::knobs {
    lassign $entry stem -
    vt_swap $name ${stem}$flavour
  }
}
# {slow fast slew}: the delays in ps, and the worst slew at the buffer's loads (ps, at SS)
proc vt_knob_delays { } {
  sta::worst_slack_cmd max
  set delays {}
  set block [ord::get_db_block]
  dict for {name entry} $::knobs {
    set clock [lindex [dict get $::knob_clock $name] 0]
    set in [vt_arrival $name/A $clock]
    set out [vt_arrival $name/Y $clock]
    set slew 0.0
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr { max($slew, [get_property $pin slew_max]) }]
      }
    }
    dict set delays $name [list [expr { ([dict get $out slow] - [dict get $in slow]) * 1e12 }] \
      [expr { ([dict get $out fast] - [dict get $in fast]) * 1e12 }] $slew]
  }
  return $delays
}
set knob_clock {}
dict for {key group} $groups {
  lassign $group clock path
  foreach name $path {
    dict set knob_clock $name $clock
  }
}
# knobs that lead to no sink are left as they are
foreach name [dict keys $knobs] {
  if { ![dict exists $knob_clock $name] } {
    dict unset knobs $name
  }
}
set order {}
foreach name $knob_order {
  if { [dict exists $knobs $name] } {
    lappend order $name
  }
}
set knob_order $order
set original {}
dict for {name entry} $knobs {
  dict set original $name [lindex $entry 1]
}
set flavour_delays {}
foreach flavour $vt_flavours {
  vt_set_all $flavour
  dict set flavour_delays $flavour [vt_knob_delays]
}
dict for {name flavour} $original {
  vt_swap $name [lindex [dict get $knobs $name] 0]$flavour
}
# a flavour is allowed where the slew at the buffer's loads stays within vt_clock_slew ps at SS, or
# no worse than the buffer's own flavour gives: the sign-off limits clock pins to 60 ps at TT, and
# the flow's corners are SS and FF
set allowed {}
dict for {name flavour} $original {
  set own [lindex [dict get $flavour_delays $flavour $name] 2]
  foreach candidate $vt_flavours {
    set slew [lindex [dict get $flavour_delays $candidate $name] 2]
    if { $candidate eq $flavour || $slew <= max($own, $vt_clock_slew) } {
      dict lappend allowed $name $candidate
    }
  }
}
set barred 0
dict for {name flavours} $allowed {
  incr barred [expr { [llength $vt_flavours] - [llength $flavours] }]
}
puts "clock vt: $barred flavour choices barred by the clock slew bound of $vt_clock_slew ps at SS"
foreach flavour $vt_flavours {
  set values [dict values [dict get $flavour_delays $flavour]]
  set slow [tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]]
  puts [format "clock vt: all %s, mean buffer delay %.1f ps at SS" $flavour [expr { $slow / [llength $values] }]]
}

# the choice, on the model: a group's arrival moves by the sum of its knobs' changes; the cost is
# the weighted variance of the groups' arrivals within each clock, at SS plus vt_fast_weight times
# that at FF
proc vt_group_clock { key } {
  return [lindex [dict get $::groups $key] 0]
}

# {clock {total {sum sum} {squares squares}}} over the groups, corners SS and FF
proc vt_sums { arrivals } {
  set sums {}
  dict for {key times} $arrivals {
    set clock [vt_group_clock $key]
    set weight [dict get $::weights $key]
    if { ![dict exists $sums $clock] } {
      dict set sums $clock [list 0.0 {0.0 0.0} {0.0 0.0}]
    }
    lassign [dict get $sums $clock] total sum squares
    set total [expr { $total + $weight }]
    foreach corner {0 1} {
      set time [lindex $times $corner]
      lset sum $corner [expr { [lindex $sum $corner] + $weight * $time }]
      lset squares $corner [expr { [lindex $squares $corner] + $weight * $time * $time }]
    }
    dict set sums $clock [list $total $sum $squares]
  }
  return $sums
}

proc vt_cost { arrivals } {
  set cost 0.0
  dict for {clock entry} [vt_sums $arrivals] {
    lassign $entry total sum squares
    foreach corner {0 1} factor [list 1.0 $::vt_fast_weight] {
      set cost [expr { $cost + $factor * ([lindex $squares $corner] / $total - ([lindex $sum $corner] / $total) ** 2) }]
    }
  }
  return $cost
}

# the range of group arrivals of each clock, SS / FF
proc vt_spread { arrivals } {
  set result {}
  foreach clock [lsort -unique [lmap key [dict keys $arrivals] { vt_group_clock $key }]] {
    set parts {}
    foreach corner {0 1} {
      set times {}
      dict for {key entry} $arrivals {
        if { [vt_group_clock $key] eq $clock } {
          lappend times [lindex $entry $corner]
        }
      }
      lappend parts [format "%.1f to %.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lappend result "$clock [join $parts { / }]"
  }
  return [join $result ", "]
}

# downstream groups of each knob
set below {}
dict for {key group} $groups {
  foreach name [lindex $group 1] {
    dict lappend below $name $key
  }
}

proc vt_choose { arrivals current } {
  set sums [vt_sums $arrivals]
  set changes 0
  for { set pass 1 } { $pass <= $::vt_passes } { incr pass } {
    set moved 0
    foreach name $::knob_order {
      set keys {}
      foreach key [dict get $::below $name] {
        if { [dict exists $arrivals $key] } {
          lappend keys $key
        }
      }
      if { $keys == {} } {
        continue
      }
      set clock [vt_group_clock [lindex $keys 0]]
      lassign [dict get $sums $clock] total sum squares
      set sub_weight 0.0
      set sub_sum {0.0 0.0}
      foreach key $keys {
        set weight [dict get $::weights $key]
        set sub_weight [expr { $sub_weight + $weight }]
        foreach corner {0 1} {
          lset sub_sum $corner [expr { [lindex $sub_sum $corner] + $weight * [lindex [dict get $arrivals $key] $corner] }]
        }
      }
      set now [dict get $current $name]
      set now_delay [dict get $::flavour_delays $now $name]
      set best $now
      set best_cost 0.0
      set best_shift {0.0 0.0}
      foreach flavour [dict get $::allowed $name] {
        if { $flavour eq $now } {
          continue
        }
        set delay [dict get $::flavour_delays $flavour $name]
        set cost 0.0
        set shift {}
        foreach corner {0 1} factor [list 1.0 $::vt_fast_weight] {
          set d [expr { [lindex $delay $corner] - [lindex $now_delay $corner] }]
          lappend shift $d
          set s1 [lindex $sum $corner]
          set s2 [lindex $squares $corner]
          set old [expr { $s2 / $total - ($s1 / $total) ** 2 }]
          set n1 [expr { $s1 + $d * $sub_weight }]
          set n2 [expr { $s2 + 2.0 * $d * [lindex $sub_sum $corner] + $d * $d * $sub_weight }]
          set new [expr { $n2 / $total - ($n1 / $total) ** 2 }]
          set cost [expr { $cost + $factor * ($new - $old) }]
        }
        # a swap must gain at least 0.01 ps2 of variance
        if { $cost < $best_cost - 0.01 } {
          set best $flavour
          set best_cost $cost
          set best_shift $shift
        }
      }
      if { $best ne $now } {
        dict set current $name $best
        foreach key $keys {
          set times [dict get $arrivals $key]
          set weight [dict get $::weights $key]
          foreach corner {0 1} {
            set d [lindex $best_shift $corner]
            set t [lindex $times $corner]
            lset sum $corner [expr { [lindex $sum $corner] + $weight * $d }]
            lset squares $corner [expr { [lindex $squares $corner] + $weight * (($t + $d) ** 2 - $t * $t) }]
            lset times $corner [expr { $t + $d }]
          }
          dict set arrivals $key $times
        }
        dict set sums $clock [list $total $sum $squares]
        incr moved
      }
    }
    incr changes $moved
    if { $moved == 0 } {
      break
    }
  }
  return [list $arrivals $current $changes]
}

proc vt_apply { current } {
  set swapped 0
  dict for {name flavour} $current {
    set stem [lindex [dict get $::knobs $name] 0]
    set inst [[ord::get_db_block] findInst $name]
    if { [[$inst getMaster] getName] ne "${stem}$flavour" } {
      vt_swap $name ${stem}$flavour
      incr swapped
    }
  }
  return $swapped
}

set current $original
set measured [vt_measure_groups]
puts [format "clock vt, measured before: cost %.1f ps2, groups %s ps (SS / FF)" [vt_cost $measured] [vt_spread $measured]]
trim_port_skew eco_vt_before 1 0
for { set round 1 } { $round <= 2 } { incr round } {
  lassign [vt_choose $measured $current] predicted current changes
  set swapped [vt_apply $current]
  set measured [vt_measure_groups]
  puts [format "clock vt, round %d: %d choices changed, %d cells swapped; predicted cost %.1f ps2, groups %s ps; measured cost %.1f ps2, groups %s ps" \
    $round $changes $swapped [vt_cost $predicted] [vt_spread $predicted] [vt_cost $measured] [vt_spread $measured]]
  trim_port_skew eco_vt $round 0
}
set counts {}
dict for {name flavour} $current {
  dict incr counts "[dict get $original $name]>$flavour"
}
puts "clock vt: flavour changes [lsort -stride 2 -index 0 $counts]"
set report [open $report_dir/5_6_vt_groups.txt w]
dict for {key times} $measured {
  puts $report [format "%-60s %8.1f %8.1f %6.0f" $key {*}$times [dict get $weights $key]]
}
close $report
eco_report vt_aligned

if { [info exists ::env(VT_DRY)] } {
  exit
}

remove_fillers
set signatures [kept_signatures]
set places_before [eco_cell_places]

# the hold pads on the input paths come out, as in the earlier rounds
set skip_ports [dict keys $clock_ports]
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
  # remove_buffers with no instance named would strip every buffer, the clock tree too, so each
  # name must find its cell
  set pad_cells [lmap name $pad_names { sta::find_instance $name }]
  if { [lsearch -exact $pad_cells "NULL"] >= 0 || [llength $pad_cells] != [llength $pad_names] } {
    utl::error FLW 631 "clock vt: a hold pad to remove was not found"
  }
  remove_buffers {*}$pad_cells
}
puts "clock vt: [llength $pad_names] hold pads removed from the input paths"
eco_report vt_unpadded

# slew, capacitance and setup repaired on the extracted wires, as in the earlier rounds; the nets
# that the repair changes are routed with the rest
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing_checked -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
    -max_buffer_percent $eco_max_buffer_percent -verbose
}
eco_report vt_repaired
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
    set need [expr { -[get_property $path slack] + $vt_hold_margin }]
    if { ![dict exists $needs $load $corner] || [dict get $needs $load $corner] < $need } {
      dict set needs $load $corner $need
    }
  }
}
set port_padded 0
set port_partial 0
set port_cells 0
dict for {load corners} $needs {
  set need_slow [expr { [dict exists $corners slow] ? [dict get $corners slow] : 0.0 }]
  set need_fast [expr { [dict exists $corners fast] ? [dict get $corners fast] : 0.0 }]
  set pin [get_pins $load]
  set room [expr { [get_property $pin slack_max] - $vt_setup_margin }]
  lassign [vt_hold_chain $need_slow $need_fast $room] cells low high fast
  if { $cells == {} } {
    continue
  }
  vt_insert_chain $cells $pin
  incr port_padded
  incr port_cells [llength $cells]
  if { $low < $need_slow || $fast < $need_fast } {
    incr port_partial
  }
}
puts "clock vt: [dict size $needs] port loads short of hold, $port_padded padded at the port with $port_cells buffers ($port_partial partly)"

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
  puts "clock vt hold padding: [dict size $worst] endpoints short, $padded padded with $cells_added buffers ($partial partly)"
  return [expr { $padded - $partial }]
}
for { set round 1 } { $round <= 3 } { incr round } {
  if { [vt_pad_endpoints] == 0 } {
    break
  }
}
eco_report vt_padded
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_6_vt_hold_fast.rpt
# the endpoints still short of hold, by the port that starts their worst path
set short_starts {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    dict incr short_starts "$corner [regsub {\[[0-9]+\]$} $start {}]"
  }
}
puts "clock vt: endpoints short of hold by start: [lsort -stride 2 -index 1 -integer -decreasing $short_starts]"

lassign [eco_legalize $places_before] added kinds locked
puts "clock vt: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_6_vt_placement.rpt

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
  utl::error FLW 632 "$unconnected supply pins unconnected after the flavour round"
}

# the changed nets, for the kept route
set changed [kept_changed_nets $signatures]
set kept [kept_write $kept_dir $changed]
puts "clock vt: [llength $changed] nets to route, $kept routed nets kept"
